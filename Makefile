SHELL := /bin/bash

.PHONY: all ci model
all: place

include flow/make/synth.mk
include flow/make/pnr.mk
-include flow/make/backend.mk
include flow/make/checks.mk

# CONTINUOUS INTEGRATION
# The test command: signoff's bench, coverage and mutants, synthesis of every
# level, the slice's flow checks and signoff's early run on every level.
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

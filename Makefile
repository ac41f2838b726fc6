SHELL := /bin/bash

.PHONY: all ci model signoff
all: place

include flow/make/synth.mk
include flow/make/pnr.mk
-include flow/make/backend.mk
include flow/make/checks.mk
include flow/make/eco.mk

# CONTINUOUS INTEGRATION
# The test command: signoff's bench, coverage and mutants, synthesis of every
# level, the slice's flow checks and signoff's early run on every level.
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

# SIGN-OFF
# Every level to GDS, the sign-off command on each level, partitions first
# because the top's levels check reads their runs, then the top's ECO
# revision from the base's final database, then the project's own checks.
# Each step runs even when an earlier one failed, and the target fails at
# the end if any did.
SIGNOFF_LEVELS := hsr_slice hsr_coarse adige_hsr
BASE_CHECKS := $(addprefix check-targets-,$(SIGNOFF_LEVELS)) four-state-sim \
  $(addprefix scan-sim-,$(SIGNOFF_LEVELS)) flat-timing flat-timing-bad
ECO_CHECKS := check-eco-count check-eco-count-bad

# The checks of each revision one after the other, each run even when an
# earlier one failed.
.PHONY: base-checks eco-checks
base-checks eco-checks:
	@status=0; \
	for check in $(if $(filter base-checks,$@),$(BASE_CHECKS),$(ECO_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The two partitions are built side by side first (each stage pins its own
# thread count), since the top reads both. Their sign-off runs then go
# alongside the top's build, which reads only their views. Once the base
# top is built, its sign-off run, the ECO revision's build (which reads
# only the base's final database and the partitions' views) and the base's
# own checks go side by side, then the revision's sign-off run beside its
# cell count. -k keeps the other targets of a step going when one fails,
# and -O keeps each target's lines together in the log.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix backend-,$(PARTITIONS)) || status=1; \
	$(MAKE) --no-print-directory -k -j3 $(addprefix signoff-,$(PARTITIONS)) backend-$(TOP) || status=1; \
	$(MAKE) --no-print-directory -k -j3 -O signoff-$(TOP) eco base-checks || status=1; \
	$(MAKE) --no-print-directory -k -j2 -O signoff-eco eco-checks || status=1; \
	echo "make signoff: $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16 -pthread
THREADS ?= 2
TIMEOUT ?= 600

MODELS      := hsr_ownership hsr_pipeline
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --value-type int16_t
CHECKERS    := $(MODELS:%=$(BUILD)/%)

.PHONY: all check clean
.SECONDARY:

all: check

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A time-out, a crash or a log without the verdict line fails.
check: $(CHECKERS)
	@passed=0; failed=0; \
	for model in $(MODELS); do \
	  log=$(BUILD)/$$model.log; \
	  start=$$(date +%s); \
	  timeout $(TIMEOUT) $(BUILD)/$$model > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -A2 "^State Space Explored" $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "PASS $$model: $$states ($$seconds s wall)"; passed=$$((passed + 1)); \
	  else \
	    if [ $$status -eq 124 ]; then reason="timed out after $(TIMEOUT) s"; \
	    else reason=$$(grep -m1 -A2 "error trace" $$log | tail -1 | sed 's/^[[:space:]]*//'); fi; \
	    echo "FAIL $$model: exit $$status, $${reason:-no verdict}, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(MODELS)) ]

clean:
	rm -rf $(BUILD)

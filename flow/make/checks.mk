# PROJECT CHECKS
# check-targets-LEVEL, four-state-sim and check-channels-bad. The layout
# checks read the databases that are already built and never start a layout
# stage, so a missing database fails instead of being rebuilt.
# Reads pnr_env, netlist_of and PNR_LEVELS from pnr.mk.

CHECKS := build/checks
CHECK_THREADS ?= 3
CLOCK_STAGES := 5_2_cts 5_3_grt 5_4_route 6_final

# TARGETS OF A LEVEL
# The placed database, then the furthest clock-tree database of the back end
# that is not older than the stage before it. A stale later stage is left out.
define check_targets_level
.PHONY: check-targets-$(1)
check-targets-$(1):
	@mkdir -p $(CHECKS)/$(1)
	@tree=""; previous=build/$(1)/4_place.odb; \
	for stage in $(CLOCK_STAGES); do \
	  odb=build/$(1)/$$$$stage.odb; \
	  if [ -f $$$$odb ] && [ -f $$$$previous ] && ! [ $$$$odb -ot $$$$previous ]; then tree=$$$$odb; previous=$$$$odb; else break; fi; \
	done; \
	status=0; \
	for odb in build/$(1)/4_place.odb $$$$tree; do \
	  log=$(CHECKS)/$(1)/check_targets_$$$$(basename $$$$odb .odb).log; \
	  $(call pnr_env,$(1)) THREADS=$(CHECK_THREADS) ODB=$$$$odb \
	    timeout 3600 $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl > $$$$log 2>&1 || status=1; \
	  grep -E "^(figure|PASS|FAIL|NOTE|check_targets:)" $$$$log; \
	  grep -q "^check_targets: [0-9]* passed, 0 failed" $$$$log || status=1; \
	  grep -q "^check_targets: " $$$$log || tail -20 $$$$log; \
	done; \
	[ -n "$$$$tree" ] || echo "$(1): no current clock-tree database, skew not measured"; \
	exit $$$$status
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call check_targets_level,$(level))))

.PHONY: check-targets
check-targets: check-targets-$(LEVEL)

# FOUR-STATE SIMULATION
# The synthesized top with its partitions, then the same netlists with the
# core reset of u_slice2 cut, which must fail on an unknown output.
FOUR_STATE := $(CHECKS)/four_state
four_state_netlists = --top $(call netlist_of,adige_hsr) --coarse $(call netlist_of,hsr_coarse) \
  --slice $(call netlist_of,hsr_slice)

.PHONY: four-state-sim
four-state-sim: $(foreach level,adige_hsr hsr_coarse hsr_slice,$(call netlist_of,$(level)))
	@mkdir -p $(FOUR_STATE)
	@echo "four-state-sim: synthesized netlists"
	@scripts/four_state_sim.sh --work $(FOUR_STATE)/reset $(four_state_netlists) \
	  > $(FOUR_STATE)/reset.log 2>&1 || { grep -E "^(FAIL|four_state:)" $(FOUR_STATE)/reset.log; exit 1; }
	@grep -E "^(PASS|four_state:)" $(FOUR_STATE)/reset.log
	@echo "four-state-sim: core reset of u_slice2 cut, must fail"
	@if scripts/four_state_sim.sh --cut --work $(FOUR_STATE)/cut_reset $(four_state_netlists) \
	     > $(FOUR_STATE)/cut_reset.log 2>&1; then \
	  echo "four-state-sim: passed a cut reset"; exit 1; fi
	@grep -q "^FAIL unknown_control:" $(FOUR_STATE)/cut_reset.log || \
	  { tail -20 $(FOUR_STATE)/cut_reset.log; echo "four-state-sim: the cut run failed for another reason"; exit 1; }
	@grep -m 3 "^FAIL" $(FOUR_STATE)/cut_reset.log
	@echo "four-state-sim: 2 passed, 0 failed"

# CHANNEL CHECK ON A BAD FLOORPLAN
# The top is floorplanned from a copy of the flow whose east strip is
# 12.528 um, one grid step over the limit, and the floorplan check must
# fail on channel_width.
WIDE_EAST := $(CHECKS)/adige_hsr/wide_east

.PHONY: check-channels-bad
check-channels-bad:
	@rm -rf $(WIDE_EAST)
	@mkdir -p $(WIDE_EAST)/flow/levels
	@cp flow/*.tcl $(WIDE_EAST)/flow/
	@cp flow/levels/*.tcl $(WIDE_EAST)/flow/levels/
	@sed -i 's/variable east_strip .*/variable east_strip 12.528/' $(WIDE_EAST)/flow/levels/adige_hsr.tcl
	@grep -q "variable east_strip 12.528" $(WIDE_EAST)/flow/levels/adige_hsr.tcl || \
	  { echo "check-channels-bad: east_strip not found in flow/levels/adige_hsr.tcl"; exit 1; }
	@echo "adige_hsr: floorplan with a 12.528 um east strip"
	@$(call pnr_env,adige_hsr) THREADS=$(CHECK_THREADS) OUT_DIR=$(WIDE_EAST) \
	  $(OPENROAD) -no_init -no_splash -exit $(WIDE_EAST)/flow/floorplan.tcl > $(WIDE_EAST)/floorplan.log 2>&1 || \
	  { tail -20 $(WIDE_EAST)/floorplan.log; echo "check-channels-bad: floorplan failed"; exit 1; }
	@echo "adige_hsr: check_floorplan on the wide east strip, must fail"
	@if $(call pnr_env,adige_hsr) THREADS=$(CHECK_THREADS) ODB=$(WIDE_EAST)/2_floorplan.odb \
	     SETTINGS=$(WIDE_EAST)/flow/levels/adige_hsr.tcl \
	     $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(WIDE_EAST)/check_floorplan.log 2>&1; then \
	  echo "check-channels-bad: check_floorplan passed a 12.528 um channel"; exit 1; fi
	@grep -q "^FAIL channel_width:" $(WIDE_EAST)/check_floorplan.log || \
	  { tail -20 $(WIDE_EAST)/check_floorplan.log; echo "check-channels-bad: channel_width did not fail"; exit 1; }
	@grep -E "^channel|^FAIL" $(WIDE_EAST)/check_floorplan.log

# FLAT TIMING
# Every level's final netlist and parasitics in one sta session for each
# mode and corner: setup at SS, hold at FF and the clock skew across the
# hierarchy. FLAT_ROOT names the folder that holds <level>/views/.
FLAT := $(CHECKS)/flat_timing
FLAT_ROOT ?= build
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
flat_env = FLAT_ROOT=$(FLAT_ROOT) FLAT_OUT=$(FLAT) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p $(FLAT)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT)/$${mode}_$${corner}.log; \
	  echo "flat timing: $$mode at $$corner"; \
	  $(flat_env) MODE=$$mode CORNER=$$corner timeout 3600 \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|NOTE|flat_timing )" $$log; \
	  grep -q "^flat_timing $$mode $$corner: [0-9]* passed, 0 failed" $$log || { status=1; tail -5 $$log; }; \
	done; done; \
	exit $$status

# The same run on a copy of the inputs without the slice's SPEF must fail
# on the missing file. A second copy, whose top SPEF lacks its first net
# from the coarse partition into a slice and its first net within the top,
# must fail the annotation on one driver annotated in part and one driver
# with a load and no parasitics.
FLAT_BAD := $(FLAT)/bad_root
FLAT_GAP := $(FLAT)/gap_root
flat-timing-bad:
	@rm -rf $(FLAT_BAD)
	@for level in $(PNR_LEVELS); do \
	  mkdir -p $(FLAT_BAD)/$$level/views; \
	  ln -s $(abspath $(FLAT_ROOT))/$$level/views/$$level.v $(FLAT_BAD)/$$level/views/; \
	  [ $$level = hsr_slice ] || ln -s $(abspath $(FLAT_ROOT))/$$level/views/$$level.spef $(FLAT_BAD)/$$level/views/; \
	done
	@echo "flat timing: func at ss without the slice's SPEF, must fail"
	@if FLAT_ROOT=$(FLAT_BAD) FLAT_OUT=$(FLAT)/bad PLATFORM_DIR=$(PLATFORM_DIR) MODE=func CORNER=ss \
	     sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/bad.log 2>&1; then \
	  echo "flat-timing-bad: passed without a SPEF"; exit 1; fi
	@grep -q "^FAIL files: .*hsr_slice/views/hsr_slice.spef" $(FLAT)/bad.log || \
	  { tail -20 $(FLAT)/bad.log; echo "flat-timing-bad: failed for another reason"; exit 1; }
	@grep -E "^(FAIL|flat_timing )" $(FLAT)/bad.log

	@rm -rf $(FLAT_GAP)
	@for level in $(PNR_LEVELS); do \
	  mkdir -p $(FLAT_GAP)/$$level/views; \
	  ln -s $(abspath $(FLAT_ROOT))/$$level/views/$$level.v $(FLAT_GAP)/$$level/views/; \
	  [ $$level = adige_hsr ] || ln -s $(abspath $(FLAT_ROOT))/$$level/views/$$level.spef $(FLAT_GAP)/$$level/views/; \
	done
	@awk '/^\*D_NET /{net = $$0 "\n"; next} \
	  net != "" {net = net $$0 "\n"; if ($$0 != "*END") next; \
	    if (!between && net ~ / O \*D hsr_coarse\n/ && net ~ / I \*D hsr_slice\n/) between = 1; \
	    else if (!within && net !~ /\*D hsr_(coarse|slice)\n/ && net !~ /\n\*P /) within = 1; \
	    else printf "%s", net; \
	    net = ""; next} \
	  {print} \
	  END {exit !(between && within)}' \
	  $(FLAT_ROOT)/adige_hsr/views/adige_hsr.spef > $(FLAT_GAP)/adige_hsr/views/adige_hsr.spef
	@echo "flat timing: func at ss without two of the top's nets, must fail"
	@if FLAT_ROOT=$(FLAT_GAP) FLAT_OUT=$(FLAT)/gap PLATFORM_DIR=$(PLATFORM_DIR) MODE=func CORNER=ss \
	     sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/gap.log 2>&1; then \
	  echo "flat-timing-bad: passed without two nets"; exit 1; fi
	@grep -q "^FAIL annotation: [0-9]* unannotated drivers and [0-9]* listed, 1 with a load, 0 not found, .*, 1 partially annotated$$" $(FLAT)/gap.log || \
	  { tail -20 $(FLAT)/gap.log; echo "flat-timing-bad: failed for another reason"; exit 1; }
	@grep -E "^(FAIL|flat_timing )" $(FLAT)/gap.log

# LAYOUT PICTURES
# The routed layout of a level, for the run records in runs/images/.
PICTURE_WIDTH ?= 1200
picture-%:
	@$(call pnr_env,$*) PICTURE=runs/images/$*_routed.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > build/$*/logs/picture.log 2>&1 \
	  || { tail -20 build/$*/logs/picture.log; exit 1; }
	@ls -la runs/images/$*_routed.png

# The README's picture leaves out M4 to M7, so that the SRAMs show.
readme-picture:
	@$(call pnr_env,hsr_slice) PICTURE=runs/images/hsr_slice_routed_small.png PICTURE_WIDTH=600 \
	  PICTURE_HIDDEN_LAYERS="M4 M5 M6 M7 V4 V5 V6" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > build/hsr_slice/logs/picture.log 2>&1 \
	  || { tail -20 build/hsr_slice/logs/picture.log; exit 1; }

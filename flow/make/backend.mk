# BACK END
# make backend-hsr_slice runs scan stitching, clock tree, routing, fill,
# GDS and hand-off views from build/hsr_slice/4_place.odb. Single stages:
# scan-, cts-, grt-, route-, final-, handoff- and scan-sim-LEVEL.
# Reads pnr_env and PARTITIONS from pnr.mk.

BACKEND_LEVELS := $(PARTITIONS)
VIEW_CORNERS := ss tt ff
export PYTHON_EXE ?= python3

# $(1) level, $(2) script, $(3) log name, $(4) extra environment
define backend_stage
	@mkdir -p build/$(1)/backend_logs
	@echo "$(1): $(3)"
	@$(call pnr_env,$(1)) $(4) $(OPENROAD) -no_init -no_splash -exit $(2) \
	  > build/$(1)/backend_logs/$(3).log 2>&1 || { tail -20 build/$(1)/backend_logs/$(3).log; echo "$(1): $(3) failed"; exit 1; }
	@grep "^STAGE" build/$(1)/backend_logs/$(3).log | tail -1
endef

# A stage reruns when its script's content changes, not on a touch.
# $(1) stamp, $(2) files
define backend_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define backend_level
build/$(1)/backend_logs/stamps/%.sha: flow/%.tcl pnr-force
	$$(call backend_stamp,$$@,$$<)

build/$(1)/5_1_scan.odb: build/$(1)/4_place.odb build/$(1)/backend_logs/stamps/scan_stitch.sha
	$(call backend_stage,$(1),flow/scan_stitch.tcl,5_1_scan)

build/$(1)/5_2_cts.odb: build/$(1)/5_1_scan.odb build/$(1)/backend_logs/stamps/cts.sha
	$(call backend_stage,$(1),flow/cts.tcl,5_2_cts)

build/$(1)/5_3_grt.odb: build/$(1)/5_2_cts.odb build/$(1)/backend_logs/stamps/route.sha
	$(call backend_stage,$(1),flow/route.tcl,5_3_grt,ROUTE_STEP=global)

build/$(1)/5_4_route.odb: build/$(1)/5_3_grt.odb build/$(1)/backend_logs/stamps/route.sha
	$(call backend_stage,$(1),flow/route.tcl,5_4_route,ROUTE_STEP=detail)

build/$(1)/5_5_eco.odb: build/$(1)/5_4_route.odb build/$(1)/backend_logs/stamps/eco.sha \
  build/$(1)/backend_logs/stamps/eco_round.sha
	$(call backend_stage,$(1),flow/eco.tcl,5_5_eco_extract,ECO_STEP=extract)
	$(call backend_stage,$(1),flow/eco.tcl,5_5_eco)

# The fix round repairs what the round's database misses on its wires
# extracted anew, and keeps the database where nothing misses. A kept
# database is a copy that keeps the round's date, so the stage touches it.
build/$(1)/5_6_fix.odb: build/$(1)/5_5_eco.odb build/$(1)/backend_logs/stamps/eco_fix.sha \
  build/$(1)/backend_logs/stamps/eco_round.sha
	$(call backend_stage,$(1),flow/eco_fix.tcl,5_6_fix_extract,ECO_STEP=extract)
	$(call backend_stage,$(1),flow/eco_fix.tcl,5_6_fix)
	@touch $$@
	@if [ -f build/$(1)/backend_logs/eco_drt_violations.rpt ]; then cp build/$(1)/backend_logs/eco_drt_violations.rpt build/$(1)/backend_logs/fix_drt_violations.rpt; \
	  else rm -f build/$(1)/backend_logs/fix_drt_violations.rpt; fi

# Nets that the fix round leaves with markers at a block pin's end are laid
# again with the layer below kept off that end.
build/$(1)/5_7_access.odb: build/$(1)/5_6_fix.odb build/$(1)/backend_logs/stamps/eco_access.sha \
  build/$(1)/backend_logs/stamps/eco_round.sha
	$(call backend_stage,$(1),flow/eco_access.tcl,5_7_access)
	@touch $$@

# Threshold swaps on the extracted wires of the repaired database, where
# setup still misses; a swap keeps the wires.
build/$(1)/5_8_swap.odb: build/$(1)/5_7_access.odb build/$(1)/backend_logs/stamps/eco_swap.sha \
  build/$(1)/backend_logs/stamps/eco_round.sha
	$(call backend_stage,$(1),flow/eco_swap.tcl,5_8_swap_extract,ECO_STEP=extract)
	$(call backend_stage,$(1),flow/eco_swap.tcl,5_8_swap)
	@touch $$@

build/$(1)/6_final.odb: build/$(1)/5_8_swap.odb build/$(1)/backend_logs/stamps/finish.sha
	$(call backend_stage,$(1),flow/finish.tcl,6_final,FINISH_ODB=build/$(1)/5_8_swap.odb)

build/$(1)/6_final.def build/$(1)/6_final.gds build/$(1)/views/$(1).v build/$(1)/views/$(1).spef: build/$(1)/6_final.odb

# One session a corner; the abstract comes with the SS view.
build/$(1)/final/views.sha: build/$(1)/6_final.odb
	$(call backend_stage,$(1),flow/finish.tcl,6_view_ss,VIEW_CORNER=ss)
	$(call backend_stage,$(1),flow/finish.tcl,6_view_tt,VIEW_CORNER=tt)
	$(call backend_stage,$(1),flow/finish.tcl,6_view_ff,VIEW_CORNER=ff)
	@mkdir -p $$(@D)
	@cd build/$(1) && sha256sum 6_final.odb 6_final.def 6_final.gds views/$(1).v views/$(1).spef \
	  views/$(1).lef $(foreach corner,$(VIEW_CORNERS),views/$(1)_$(corner).lib) > final/views.sha
	@cp build/$(1)/backend_logs/*_summary.rpt build/$(1)/backend_logs/scan_chains.rpt build/$(1)/final/

# SCAN SHIFT
# Every chain of the final netlist is flushed, then checked against a
# random pattern. The same run on a netlist with one chain cut must fail.
build/$(1)/final/scan_shift.log: build/$(1)/views/$(1).v scripts/scan_shift_sim.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/scan_shift_sim.py --level $(1) --netlist $$< \
	  --work build/$(1)/backend_logs/scan_sim > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	@mv $$@.part $$@
	@tail -3 $$@

build/$(1)/final/scan_shift_bad.log: build/$(1)/views/$(1).v scripts/scan_shift_sim.py
	@mkdir -p $$(@D)
	@echo "$(1): scan shift on a cut chain, must fail"
	@if $(PYTHON_EXE) scripts/scan_shift_sim.py --level $(1) --netlist $$< --cut 1 \
	     --work build/$(1)/backend_logs/scan_sim_bad > $$@.part 2>&1; then \
	  echo "$(1): scan shift passed a cut chain"; exit 1; fi
	@grep "^FAIL" $$@.part
	@mv $$@.part $$@

.PHONY: scan-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) handoff-$(1) scan-sim-$(1) backend-$(1) signoff-$(1)
scan-$(1): build/$(1)/5_1_scan.odb
cts-$(1): build/$(1)/5_2_cts.odb
grt-$(1): build/$(1)/5_3_grt.odb
route-$(1): build/$(1)/5_4_route.odb
eco-$(1): build/$(1)/5_5_eco.odb
final-$(1): build/$(1)/6_final.odb
handoff-$(1): build/$(1)/final/views.sha
scan-sim-$(1): build/$(1)/final/scan_shift.log build/$(1)/final/scan_shift_bad.log
backend-$(1): handoff-$(1) scan-sim-$(1)

# A whole run writes to build/signoff/<level>, where the top's levels check
# reads the partitions' runs.
signoff-$(1): backend-$(1)
	signoff run signoff/$(1).toml > build/$(1)/backend_logs/signoff.log 2>&1; \
	  status=$$$$?; tail -5 build/$(1)/backend_logs/signoff.log; exit $$$$status
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_level,$(level))))

.PHONY: backend
backend: $(addprefix backend-,$(BACKEND_LEVELS))

# TOP LEVEL
# make backend-adige_hsr runs scan stitching of the top's own flops, its
# clock tree against the partitions' insertion delay, routing, fill and
# a GDS that holds the partitions' own GDS. The partitions' final views,
# netlists, parasitics and GDS must be in build/<partition>/ first. They are
# read where they lie and are no prerequisites here, so that a top run never
# starts a partition stage. A missing one stops the stage that reads it.
TOP := adige_hsr

# From the tree on, the top's stages read its func SDC itself rather than
# flow/top_flow.sdc, which the floorplan and placement use.
top_sdc := SDC=flow/sdc/$(TOP)_func.sdc

build/$(TOP)/backend_logs/stamps/%.sha: flow/%.tcl pnr-force
	$(call backend_stamp,$@,$<)

build/$(TOP)/5_1_scan.odb: build/$(TOP)/4_place.odb build/$(TOP)/backend_logs/stamps/scan_stitch.sha
	$(call backend_stage,$(TOP),flow/scan_stitch.tcl,5_1_scan,$(top_sdc))

build/$(TOP)/5_2_cts.odb: build/$(TOP)/5_1_scan.odb build/$(TOP)/backend_logs/stamps/top_clock.sha
	$(call backend_stage,$(TOP),flow/top_clock.tcl,5_2_cts,$(top_sdc))

build/$(TOP)/5_3_grt.odb: build/$(TOP)/5_2_cts.odb build/$(TOP)/backend_logs/stamps/route.sha
	$(call backend_stage,$(TOP),flow/route.tcl,5_3_grt,$(top_sdc) ROUTE_STEP=global)

build/$(TOP)/5_4_route.odb: build/$(TOP)/5_3_grt.odb build/$(TOP)/backend_logs/stamps/route.sha
	$(call backend_stage,$(TOP),flow/route.tcl,5_4_route,$(top_sdc) ROUTE_STEP=detail)

# The top's round is flow/eco.tcl with more room for hold buffers
# (flow/top_eco.tcl).
build/$(TOP)/5_5_eco.odb: build/$(TOP)/5_4_route.odb build/$(TOP)/backend_logs/stamps/eco.sha \
  build/$(TOP)/backend_logs/stamps/eco_round.sha build/$(TOP)/backend_logs/stamps/top_eco.sha
	$(call backend_stage,$(TOP),flow/top_eco.tcl,5_5_eco_extract,$(top_sdc) ECO_STEP=extract)
	$(call backend_stage,$(TOP),flow/top_eco.tcl,5_5_eco,$(top_sdc))

build/$(TOP)/5_6_fix.odb: build/$(TOP)/5_5_eco.odb build/$(TOP)/backend_logs/stamps/eco_fix.sha \
  build/$(TOP)/backend_logs/stamps/eco_round.sha
	$(call backend_stage,$(TOP),flow/eco_fix.tcl,5_6_fix_extract,$(top_sdc) ECO_STEP=extract)
	$(call backend_stage,$(TOP),flow/eco_fix.tcl,5_6_fix,$(top_sdc))
	@touch $@
	@if [ -f build/$(TOP)/backend_logs/eco_drt_violations.rpt ]; then cp build/$(TOP)/backend_logs/eco_drt_violations.rpt build/$(TOP)/backend_logs/fix_drt_violations.rpt; \
	  else rm -f build/$(TOP)/backend_logs/fix_drt_violations.rpt; fi

build/$(TOP)/5_7_access.odb: build/$(TOP)/5_6_fix.odb build/$(TOP)/backend_logs/stamps/eco_access.sha \
  build/$(TOP)/backend_logs/stamps/eco_round.sha
	$(call backend_stage,$(TOP),flow/eco_access.tcl,5_7_access,$(top_sdc))
	@touch $@

build/$(TOP)/5_8_swap.odb: build/$(TOP)/5_7_access.odb build/$(TOP)/backend_logs/stamps/eco_swap.sha \
  build/$(TOP)/backend_logs/stamps/eco_round.sha
	$(call backend_stage,$(TOP),flow/eco_swap.tcl,5_8_swap_extract,$(top_sdc) ECO_STEP=extract)
	$(call backend_stage,$(TOP),flow/eco_swap.tcl,5_8_swap,$(top_sdc))
	@touch $@

build/$(TOP)/6_final.odb: build/$(TOP)/5_8_swap.odb build/$(TOP)/backend_logs/stamps/finish.sha
	$(call backend_stage,$(TOP),flow/finish.tcl,6_final,$(top_sdc) FINISH_ODB=build/$(TOP)/5_8_swap.odb)

build/$(TOP)/6_final.def build/$(TOP)/6_final.gds build/$(TOP)/views/$(TOP).v build/$(TOP)/views/$(TOP).spef: build/$(TOP)/6_final.odb

.PHONY: scan-$(TOP) cts-$(TOP) grt-$(TOP) route-$(TOP) eco-$(TOP) final-$(TOP) backend-$(TOP)
scan-$(TOP): build/$(TOP)/5_1_scan.odb
cts-$(TOP): build/$(TOP)/5_2_cts.odb
grt-$(TOP): build/$(TOP)/5_3_grt.odb
route-$(TOP): build/$(TOP)/5_4_route.odb
eco-$(TOP): build/$(TOP)/5_5_eco.odb
final-$(TOP): build/$(TOP)/6_final.odb
backend-$(TOP): final-$(TOP) scan-sim-$(TOP)

# SCAN SHIFT AT THE TOP
# Chains 0 and 1 of the top's own flops. The partitions are reduced to their
# ports, since their chains are checked in their own runs.
top_scan_netlist := build/$(TOP)/backend_logs/scan_sim_netlist.v

$(top_scan_netlist): build/$(TOP)/views/$(TOP).v scripts/partition_stubs.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/partition_stubs.py $< $(foreach part,$(PARTITIONS),build/$(part)/views/$(part).v) > $@.part
	@mv $@.part $@

build/$(TOP)/final/scan_shift.log: $(top_scan_netlist) scripts/scan_shift_sim.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/scan_shift_sim.py --level $(TOP) --netlist $< \
	  --work build/$(TOP)/backend_logs/scan_sim > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	@mv $@.part $@
	@tail -3 $@

build/$(TOP)/final/scan_shift_bad.log: $(top_scan_netlist) scripts/scan_shift_sim.py
	@mkdir -p $(@D)
	@echo "$(TOP): scan shift on a cut chain, must fail"
	@if $(PYTHON_EXE) scripts/scan_shift_sim.py --level $(TOP) --netlist $< --cut 1 \
	     --work build/$(TOP)/backend_logs/scan_sim_bad > $@.part 2>&1; then \
	  echo "$(TOP): scan shift passed a cut chain"; exit 1; fi
	@grep "^FAIL" $@.part
	@mv $@.part $@

.PHONY: scan-sim-$(TOP) signoff-$(TOP)
scan-sim-$(TOP): build/$(TOP)/final/scan_shift.log build/$(TOP)/final/scan_shift_bad.log

signoff-$(TOP): backend-$(TOP)
	signoff run signoff/$(TOP).toml > build/$(TOP)/backend_logs/signoff.log 2>&1; \
	  status=$$?; tail -5 build/$(TOP)/backend_logs/signoff.log; exit $$status

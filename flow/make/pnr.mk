# PLACE AND ROUTE
# make place-hsr_slice, or place LEVEL=hsr_slice; likewise floorplan, pdn,
# gpl (stops after global placement), views and check-floorplan.

PNR_LEVELS := hsr_slice hsr_coarse adige_hsr
PARTITIONS := hsr_slice hsr_coarse

OPENROAD ?= openroad
PNR_THREADS ?= 4
PNR_THREADS_hsr_slice ?= 8
PNR_THREADS_hsr_coarse ?= 6
PNR_THREADS_adige_hsr ?= 8
threads_of = $(or $(PNR_THREADS_$(1)),$(PNR_THREADS))
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export VT_FLAVOURS ?= R L SL
export QT_QPA_PLATFORM := offscreen

netlist_of = $(or $(NETLIST_$(1)),build/$(1)/synth/netlist.v)
# The top is floorplanned and placed with flow/top_flow.sdc, its func SDC
# less the hold checks from the partitions while the clocks are ideal.
sdc_of = $(or $(SDC_$(1)),$(if $(filter adige_hsr,$(1)),flow/top_flow.sdc,flow/sdc/$(1)_func.sdc))
sdc_files_of = $(call sdc_of,$(1)) $(if $(filter adige_hsr,$(1)),flow/sdc/adige_hsr_func.sdc) \
  $(wildcard flow/sdc/hsr_clocks.sdc flow/sdc/$(1)_ports.sdc)
views_of = $(if $(filter adige_hsr,$(1)),$(foreach part,$(PARTITIONS),build/$(part)/views))
view_files_of = $(foreach part,$(if $(filter adige_hsr,$(1)),$(PARTITIONS)),\
  build/$(part)/views/$(part).lef build/$(part)/views/$(part)_ss.lib build/$(part)/views/$(part)_ff.lib)

pnr_env = LEVEL=$(1) OUT_DIR=build/$(1) THREADS=$(call threads_of,$(1)) \
  NETLIST=$(call netlist_of,$(1)) SDC=$(call sdc_of,$(1)) \
  PARTITION_VIEWS="$(call views_of,$(1))"

# Runs one stage script and keeps its log; the log's tail shows on failure.
# Each script prints its own elapsed time on STAGE lines.
# $(1) level, $(2) script, $(3) log name, $(4) extra environment
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(3)"
	@$(call pnr_env,$(1)) $(4) $(OPENROAD) -no_init -no_splash -exit $(2) \
	  > build/$(1)/logs/$(3).log 2>&1 || { tail -20 build/$(1)/logs/$(3).log; echo "$(1): $(3) failed"; exit 1; }
	@grep "^STAGE" build/$(1)/logs/$(3).log | tail -1
endef

# The stamps change only when the content of an input or a setting changes,
# so a file that is touched but equal rebuilds nothing.
# $(1) stamp, $(2) its folder, $(3) files, $(4) settings
define stamp
	@mkdir -p $(2)
	@{ sha256sum $(3); echo "$(4)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: pnr-force
pnr-force:

define pnr_level
build/$(1)/stamps/floorplan.sha: pnr-force $(call netlist_of,$(1)) $(call view_files_of,$(1))
	$(call stamp,$$@,build/$(1)/stamps,flow/common.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/levels/*.tcl \
	  $(call netlist_of,$(1)) $(call sdc_files_of,$(1)) $(call view_files_of,$(1)),\
	  vt $(VT_FLAVOURS) kit $(PLATFORM_DIR))

build/$(1)/stamps/pdn.sha: pnr-force
	$(call stamp,$$@,build/$(1)/stamps,flow/pdn.tcl,)

build/$(1)/stamps/place.sha: pnr-force
	$(call stamp,$$@,build/$(1)/stamps,flow/place.tcl,threads $(call threads_of,$(1)))

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan.sha $(call netlist_of,$(1)) $(call view_files_of,$(1))
	$(call run_stage,$(1),flow/floorplan.tcl,2_floorplan)

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb build/$(1)/stamps/pdn.sha
	$(call run_stage,$(1),flow/pdn.tcl,3_pdn)

build/$(1)/3_5_gpl.odb: build/$(1)/3_pdn.odb build/$(1)/stamps/place.sha
	$(call run_stage,$(1),flow/place.tcl,3_5_gpl,STOP_AFTER=gpl)

build/$(1)/4_place.odb: build/$(1)/3_pdn.odb build/$(1)/stamps/place.sha
	$(call run_stage,$(1),flow/place.tcl,4_place)

.PHONY: floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
gpl-$(1): build/$(1)/3_5_gpl.odb
place-$(1): build/$(1)/4_place.odb

check-floorplan-$(1): build/$(1)/4_place.odb
	$(call run_stage,$(1),scripts/check_floorplan.tcl,check_floorplan,ODB=build/$(1)/4_place.odb)
	@tail -3 build/$(1)/logs/check_floorplan.log
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# VIEWS
# One session a corner, so that the fast view keeps its own clock-to-output.
define views_level
build/$(1)/views/$(1).lef: build/$(1)/4_place.odb flow/views.tcl
	$(call run_stage,$(1),flow/views.tcl,views_ss,VIEW_CORNER=ss)
	$(call run_stage,$(1),flow/views.tcl,views_ff,VIEW_CORNER=ff)

build/$(1)/views/$(1)_ss.lib build/$(1)/views/$(1)_ff.lib: build/$(1)/views/$(1).lef

.PHONY: views-$(1)
views-$(1): build/$(1)/views/$(1).lef
endef

$(foreach level,$(PARTITIONS),$(eval $(call views_level,$(level))))

.PHONY: floorplan pdn gpl place views check-floorplan
floorplan: floorplan-$(LEVEL)
pdn: pdn-$(LEVEL)
gpl: gpl-$(LEVEL)
place: place-$(LEVEL)
views: $(addprefix views-,$(PARTITIONS))
check-floorplan: check-floorplan-$(LEVEL)

# CI
# Global placement of the slice, then the flow and floorplan checks on it.
# Both checks must also fail on copies of the inputs with known faults.
BAD := build/hsr_slice/bad_inputs

# $(1) script, $(2) log name, $(3) environment, $(4) findings that must fail
define expect_failure
	@echo "hsr_slice: $(2), must fail"
	@if $(call pnr_env,hsr_slice) $(3) $(OPENROAD) -no_init -no_splash -exit $(1) \
	     > build/hsr_slice/logs/$(2).log 2>&1; then \
	  echo "hsr_slice: $(2) passed a bad input"; exit 1; fi
	@for finding in $(4); do \
	  grep -q "^FAIL $$finding:" build/hsr_slice/logs/$(2).log || \
	    { echo "hsr_slice: $(2) missed $$finding"; exit 1; }; done
	@grep "^FAIL" build/hsr_slice/logs/$(2).log
endef

.PHONY: ci-flow-check
ci-flow-check: build/hsr_slice/3_5_gpl.odb
	$(call run_stage,hsr_slice,scripts/ci_flow_check.tcl,ci_flow_check,ODB=build/hsr_slice/3_5_gpl.odb)
	@grep "^ci_flow_check:" build/hsr_slice/logs/ci_flow_check.log
	$(call run_stage,hsr_slice,scripts/check_floorplan.tcl,check_floorplan_gpl,ODB=build/hsr_slice/3_5_gpl.odb)
	@grep "^check_floorplan:" build/hsr_slice/logs/check_floorplan_gpl.log
	$(call run_stage,hsr_slice,scripts/ci_bad_inputs.tcl,ci_bad_inputs,ODB=build/hsr_slice/3_5_gpl.odb)
	@sed 's/variable top_layer M6/variable top_layer M7/' flow/levels/hsr_slice.tcl > $(BAD)/hsr_slice.tcl
	$(call expect_failure,scripts/ci_flow_check.tcl,ci_flow_check_bad,\
	  ODB=$(BAD)/bad.odb SDC=$(BAD)/bad.sdc,sdc_matches check_setup unconstrained_paths macros_legal supply_connected)
	$(call expect_failure,scripts/check_floorplan.tcl,check_floorplan_bad,\
	  ODB=$(BAD)/bad.odb SETTINGS=$(BAD)/hsr_slice.tcl,settings_layer sram_pins_face_logic)
	@echo "ci-flow-check: 4 passed, 0 failed"

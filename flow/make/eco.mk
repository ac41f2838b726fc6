# ECO REVISION
# make eco builds the top's ECO revision in build/adige_hsr_eco from the
# base's final database: pins moved, the new budgets repaired, routed, then
# finished like the base with views at every corner. The partitions are
# left alone and hand over one set for both revisions. The base's database
# and the partitions' views are read where they lie and are no
# prerequisites, so that no base or partition stage starts from here; a
# missing one stops the stage that reads it. Reads TOP, pnr_env and
# backend_stage from pnr.mk and backend.mk.

ECO := $(TOP)_eco
ECO_DIR := build/$(ECO)
ECO_LEVELS := $(TOP)
ECO_SDC := eco/$(TOP)_eco_func.sdc
eco_env = LEVEL=$(TOP) BASE_DIR=build/$(TOP) SDC=$(ECO_SDC) THREADS=$(call threads_of,$(TOP)) \
  PARTITION_VIEWS="$(call views_of,$(TOP))"

$(ECO_DIR)/stamps/eco.sha: pnr-force
	$(call backend_stamp,$@,build/$(TOP)/6_final.odb build/$(TOP)/views/$(TOP).spef \
	  eco/$(TOP)_eco.tcl eco/move_tile_pins.tcl $(ECO_SDC) flow/common.tcl flow/eco_round.tcl \
	  flow/levels/*.tcl $(call sdc_files_of,$(TOP)) $(call view_files_of,$(TOP)))

$(ECO_DIR)/stamps/finish.sha: pnr-force
	$(call backend_stamp,$@,flow/finish.tcl)

$(ECO_DIR)/5_5_eco.odb: $(ECO_DIR)/stamps/eco.sha
	$(call backend_stage,$(ECO),eco/$(TOP)_eco.tcl,5_5_eco,$(eco_env))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_5_eco.odb $(ECO_DIR)/stamps/finish.sha
	$(call backend_stage,$(ECO),flow/finish.tcl,6_final,$(eco_env))

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.gds $(ECO_DIR)/views/$(TOP).v $(ECO_DIR)/views/$(TOP).spef: $(ECO_DIR)/6_final.odb

# The top's Liberty holds the paths of its own cells. The partitions'
# views are not read in these sessions, so arcs through a partition (scan
# chains and the clock into the blocks) are left out.
$(ECO_DIR)/final/views.sha: $(ECO_DIR)/6_final.odb
	$(call backend_stage,$(ECO),flow/finish.tcl,6_view_ss,$(eco_env) VIEW_CORNER=ss)
	$(call backend_stage,$(ECO),flow/finish.tcl,6_view_tt,$(eco_env) VIEW_CORNER=tt)
	$(call backend_stage,$(ECO),flow/finish.tcl,6_view_ff,$(eco_env) VIEW_CORNER=ff)
	@mkdir -p $(@D)
	@cd $(ECO_DIR) && sha256sum 6_final.odb 6_final.def 6_final.gds views/$(TOP).v views/$(TOP).spef \
	  views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),views/$(TOP)_$(corner).lib) > final/views.sha
	@cp $(ECO_DIR)/backend_logs/*_summary.rpt $(@D)/

.PHONY: eco signoff-eco
eco: $(ECO_DIR)/final/views.sha

signoff-eco: eco
	signoff run signoff/$(ECO).toml > $(ECO_DIR)/backend_logs/signoff.log 2>&1; \
	  status=$$?; tail -5 $(ECO_DIR)/backend_logs/signoff.log; exit $$status

# CELLS ADDED OR MOVED
# Each level that the ECO changes against its base, at most 3% of its
# cells. The same count on a copy of the base with 4% of its cells moved
# one site must fail.
ECO_COUNT := $(CHECKS)/eco_count
eco_count = $(OPENROAD) -python -no_splash scripts/eco_count.py

.PHONY: check-eco-count check-eco-count-bad
check-eco-count:
	@mkdir -p $(ECO_COUNT)
	@status=0; \
	for level in $(ECO_LEVELS); do \
	  $(eco_count) --level $$level --base build/$$level/6_final.odb --eco build/$${level}_eco/6_final.odb \
	    > $(ECO_COUNT)/$$level.log 2>&1 || status=1; \
	  grep -E "^(figure|PASS|FAIL|eco_count )" $(ECO_COUNT)/$$level.log || { tail -5 $(ECO_COUNT)/$$level.log; status=1; }; \
	done; \
	exit $$status

check-eco-count-bad:
	@mkdir -p $(ECO_COUNT)
	@$(OPENROAD) -python -no_splash eco/plant_moves.py build/$(TOP)/6_final.odb $(ECO_COUNT)/moved.odb \
	  > $(ECO_COUNT)/plant.log 2>&1 || { tail -5 $(ECO_COUNT)/plant.log; exit 1; }
	@grep "^plant_moves" $(ECO_COUNT)/plant.log
	@echo "eco count: 4% of the top's cells moved, must fail"
	@if $(eco_count) --level $(TOP) --base build/$(TOP)/6_final.odb --eco $(ECO_COUNT)/moved.odb \
	     > $(ECO_COUNT)/bad.log 2>&1; then \
	  echo "check-eco-count-bad: passed a database with 4% of its cells moved"; exit 1; fi
	@grep -q "^FAIL $(TOP): .* cells added or moved" $(ECO_COUNT)/bad.log || \
	  { tail -20 $(ECO_COUNT)/bad.log; echo "check-eco-count-bad: failed for another reason"; exit 1; }
	@grep -E "^(FAIL|eco_count )" $(ECO_COUNT)/bad.log

# PIN ORDER
# The pin order of every level and revision, from its final DEF, into
# runs/pins/, where it is kept with the run records.
.PHONY: pin-order
pin-order:
	@mkdir -p runs/pins
	@for level in $(PNR_LEVELS) $(ECO); do \
	  $(PYTHON_EXE) scripts/pin_order.py build/$$level/6_final.def --output runs/pins/$$level.txt || exit 1; \
	done

# HAND-OFF
# Every level of both revisions in build/handoff: GDS, netlist, abstract,
# Liberty at SS, TT and FF, SPEF at each corner, SDC by mode (written flat
# from a session on the final database), pin order, and a list of every
# file with its checksum. ASAP7 has one extraction deck, so the SPEF of
# each corner is the same extraction. A level that the ECO leaves alone
# hands over one set. The base top's views are written in a folder of
# their own here, since the base's back end writes none.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
MODES := func shift
# $(1) set, $(2) level, $(3) folder of the final database, $(4) folder of
# its views, $(5) SDC of mode func, $(6) SDC of mode shift
define handoff_set
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2).gds
	cp $(3)/views/$(2).v $(4)/$(2).lef $(HANDOFF)/$(1)/
	cp $(foreach corner,$(VIEW_CORNERS),$(4)/$(2)_$(corner).lib) $(HANDOFF)/$(1)/
	$(foreach corner,$(VIEW_CORNERS),cp $(3)/views/$(2).spef $(HANDOFF)/$(1)/$(2)_$(corner).spef &&) true
	$(foreach mode,$(MODES),$(call pnr_env,$(2)) OUT_DIR=$(HANDOFF_WORK)/$(subst /,_,$(1)) THREADS=$(CHECK_THREADS) \
	  ODB=$(3)/6_final.odb SPEF=$(3)/views/$(2).spef SDC=$(strip $(if $(filter func,$(mode)),$(5),$(6))) \
	  SDC_OUT=$(HANDOFF)/$(1)/$(2)_$(mode).sdc \
	  $(OPENROAD) -no_init -no_splash -exit eco/handoff_sdc.tcl > $(HANDOFF_WORK)/$(subst /,_,$(1))_$(mode)_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(subst /,_,$(1))_$(mode)_sdc.log; exit 1; };)
	$(PYTHON_EXE) scripts/pin_order.py $(3)/6_final.def --output $(HANDOFF)/$(1)/$(2)_pins.txt
endef

base_top_views := $(HANDOFF_WORK)/$(TOP)_base
$(base_top_views)/inputs.sha: pnr-force
	$(call backend_stamp,$@,build/$(TOP)/6_final.odb build/$(TOP)/views/$(TOP).spef flow/finish.tcl $(call sdc_files_of,$(TOP)))

$(base_top_views)/views.sha: $(base_top_views)/inputs.sha
	@rm -rf $(base_top_views)/views $(base_top_views)/6_final.odb
	@mkdir -p $(base_top_views)/views
	@ln -s $(abspath build/$(TOP)/6_final.odb) $(base_top_views)/6_final.odb
	@ln -s $(abspath build/$(TOP)/views/$(TOP).spef) $(base_top_views)/views/$(TOP).spef
	$(foreach corner,$(VIEW_CORNERS),$(call pnr_env,$(TOP)) OUT_DIR=$(base_top_views) SDC=flow/sdc/$(TOP)_func.sdc \
	  VIEW_CORNER=$(corner) $(OPENROAD) -no_init -no_splash -exit flow/finish.tcl > $(base_top_views)/view_$(corner).log 2>&1 \
	  || { tail -20 $(base_top_views)/view_$(corner).log; exit 1; };)
	@cd $(base_top_views) && sha256sum views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),views/$(TOP)_$(corner).lib) > views.sha

.PHONY: handoff
handoff: eco check-eco-count $(base_top_views)/views.sha
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_set,hsr_slice,hsr_slice,build/hsr_slice,build/hsr_slice/views,\
	  flow/sdc/hsr_slice_func.sdc,flow/sdc/hsr_slice_shift.sdc)
	$(call handoff_set,hsr_coarse,hsr_coarse,build/hsr_coarse,build/hsr_coarse/views,\
	  flow/sdc/hsr_coarse_func.sdc,flow/sdc/hsr_coarse_shift.sdc)
	$(call handoff_set,$(TOP)/base,$(TOP),build/$(TOP),$(base_top_views)/views,\
	  flow/sdc/$(TOP)_func.sdc,flow/sdc/$(TOP)_shift.sdc)
	$(call handoff_set,$(TOP)/eco,$(TOP),$(ECO_DIR),$(ECO_DIR)/views,\
	  eco/$(TOP)_eco_func.sdc,eco/$(TOP)_eco_shift.sdc)
	@mkdir -p $(HANDOFF)/$(TOP)/eco/scripts
	cp eco/$(TOP)_eco.tcl eco/move_tile_pins.tcl flow/eco_round.tcl $(HANDOFF)/$(TOP)/eco/scripts/
	cp $(ECO_COUNT)/$(TOP).log $(HANDOFF)/$(TOP)/eco/cells_added_or_moved.txt
	@cd $(HANDOFF) && find . -path ./work -prune -o -type f ! -name files.sha256 -print | sort | \
	  xargs sha256sum > files.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/files.sha256) files in $(HANDOFF), listed in $(HANDOFF)/files.sha256"

# SYNTHESIS
# make synth LEVEL=hsr_slice, or synth-hsr_slice; LEVEL defaults to the top.

LEVEL ?= adige_hsr
LEVELS := adige_hsr hsr_coarse hsr_slice

FLOW_HOME ?= /opt/orfs/flow
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIB := build/kit/lib

# LIBERTY
# Logic is mapped at SS over three threshold flavours, flops at RVT only.
SYNTH_VT ?= L R SL

# ABC's delay target in ps: the 909 ps period less 27 ps of setup uncertainty
# and 30 ps of flop setup, over the 5% late derate.
SYNTH_DELAY_TARGET ?= 810

vt_name = $(patsubst SL,SLVT,$(patsubst R,RVT,$(patsubst L,LVT,$(1))))
SYNTH_COMB_LIBS := $(foreach vt,$(SYNTH_VT),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(call vt_name,$(vt))_SS_nldm_211120.lib \
  $(KIT_LIB)/asap7sc7p5t_OA_$(call vt_name,$(vt))_SS_nldm_211120.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_SS_nldm_211120.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_SS_nldm_220122.lib)
SYNTH_SEQ_LIB := $(KIT_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SYNTH_MACRO_LIBS := $(KIT_NLDM)/fakeregfile_128x64.lib

$(KIT_LIB)/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

# SOURCES
design_file = $(if $(filter adige_hsr,$(1)),design.json,designs/$(1).json)
design_files = $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1))),\
  $(error $(call design_file,$(1)) lists no RTL files))
synth_blackboxes = $(if $(filter adige_hsr,$(1)),hsr_coarse hsr_slice)

# The stamp changes only when the content of a source, the script or a
# setting changes, so a touched but equal file rebuilds nothing.
.PHONY: synth-force
synth-force:

define synth_level
build/$(1)/synth/inputs.sha: synth-force
	@mkdir -p $$(@D)
	@sha256sum $(call design_file,$(1)) $(call design_files,$(1)) flow/synth.tcl > $$@.new
	@echo "vt $(SYNTH_VT) target $(SYNTH_DELAY_TARGET) blackboxes $(call synth_blackboxes,$(1))" >> $$@.new
	@echo "libs $(notdir $(SYNTH_COMB_LIBS) $(SYNTH_SEQ_LIB) $(SYNTH_MACRO_LIBS))" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/synth/netlist.v: build/$(1)/synth/inputs.sha $(SYNTH_COMB_LIBS)
	@mkdir -p $$(@D)
	cd build/$(1)/synth && rm -f netlist.v stat.txt && \
	SYNTH_TOP=$(1) \
	SYNTH_FILES="$(addprefix $(CURDIR)/,$(call design_files,$(1)))" \
	SYNTH_BLACKBOXES="$(call synth_blackboxes,$(1))" \
	SYNTH_COMB_LIBS="$(addprefix $(CURDIR)/,$(SYNTH_COMB_LIBS))" \
	SYNTH_SEQ_LIB="$(SYNTH_SEQ_LIB)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_DELAY_TARGET=$(SYNTH_DELAY_TARGET) \
	FLOW_HOME=$(FLOW_HOME) \
	TMPDIR=/tmp TERM=xterm \
	yosys -q -l synth.log -c $(CURDIR)/flow/synth.tcl

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/netlist.v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth synth-all
synth: synth-$(LEVEL)
synth-all: $(addprefix synth-,$(LEVELS))

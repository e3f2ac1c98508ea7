# ============================================================================
# tools.mk
# Tool commands, synthesis and equivalence rules
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

TOOL_THREADS ?= 4

SYNTH    := gatesyn
PNR      := laypnr -no_init -no_splash -exit -threads $(TOOL_THREADS)
OPENROAD := openroad -no_init -no_splash -exit -threads $(TOOL_THREADS)
STA      := sta -no_init -no_splash -exit
SIM      := poppy sim
EQCHECK  := eqcheck

# Layout commands that only laypnr has, as hook procedures that the stages
# call when the file exists
PNR_HOOKS := $(wildcard tools/pnr/hooks.tcl)

# ----------------------------------------------------------------------------
# Sources and libraries
# ----------------------------------------------------------------------------

RTL_FILES ?= rtl/bin_pkg.sv $(filter-out rtl/bin_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT      ?= RVT LVT

# The sequential library of the first threshold comes first, since the first
# file sets the units (ps and fF). The macro views are in ns and come last.
SS_LIBS := $(foreach vt,$(SYNTH_VT),\
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib \
              $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# The top is built with the partition as a black box. Once the partition has
# a slow-corner timing view, name it here so that its pins are timed.
BANK_VIEW ?=

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_LIBS_bin_bank            = $(SS_LIBS) $(MACRO_LIBS)
SYNTH_BLACKBOXES_bin_bank      =
SYNTH_LIBS_neverset_bin        = $(SS_LIBS) $(BANK_VIEW)
SYNTH_BLACKBOXES_neverset_bin  = bin_bank

.PHONY: synth
synth: build/synth/bin_bank/synth.v build/synth/neverset_bin/synth.v

$(foreach level,bin_bank neverset_bin,$(eval $(call stamp_rule,synth-$(level),\
  $(RTL_FILES) constraints/$(level)_func.sdc constraints/$(level)_common.tcl tools/synth/synth.tcl)))

build/synth/%/synth.v: $(STAMP_DIR)/synth-%.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=$* \
	SYNTH_OUT=$(@D) \
	SYNTH_SDC=constraints/$*_func.sdc \
	SYNTH_LIBS="$(SYNTH_LIBS_$*)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH) tools/synth/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/summary.txt

build/synth/neverset_bin/synth.v: $(BANK_VIEW)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The synthesized netlist by default. CI points these at the last netlist of
# the layout flow.
EQUIV_NETLIST_bin_bank     ?= build/synth/bin_bank/synth.v
EQUIV_NETLIST_neverset_bin ?= build/synth/neverset_bin/synth.v

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

.PHONY: equivalence equivalence-bin_bank equivalence-neverset_bin
equivalence: equivalence-bin_bank equivalence-neverset_bin

# eqcheck refuses inputs that lie in its working folder or behind a link, so
# the job runs in the real folder with its inputs copied one level below.
# Where the reference holds an x (an index past the end, a full_case), the
# netlist may take any value there, and the job says so by golden_x. The
# reference keeps every macro as a box, to be compared at its pins.
equivalence-bin_bank equivalence-neverset_bin: equivalence-%: build/synth/%/synth.v
	set -e; \
	work=$$(realpath -m build/eqcheck/$*); \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	$(SYNTH) ref --top $* \
	  $(addprefix --lib ,$(SYNTH_LIBS_$*)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$*)) \
	  --remove-port scan_out --all-boxes \
	  --findings $$work/in/ref.found \
	  -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 || (tail -20 $$work/ref.log; exit 1); \
	tclsh tools/eqcheck/remove_port.tcl $(EQUIV_NETLIST_$*) $$work/in/net.v $* scan_out; \
	cp -r build/synth/$*/stages $$work/in/stages; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.found; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(call quoted_list,$(realpath $(SYNTH_LIBS_$*)))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    tools/eqcheck/$*.yaml > $$work/job.yaml; \
	cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict" $$work/run.log || tail -5 $$work/run.log; \
	exit $${status:-0}

# ============================================================================
# flow.mk
# Layout stages of both levels
# ============================================================================

PNR_DIR        := build/pnr
VIEWS_DIR      := build/views
FLOW_THREADS   ?= 4
ABSTRACT_STAGE ?= 6_final

# Corners of the stages that repair hold, slow first, and the Python that
# has KLayout's module for the GDS merge
REPAIR_CORNERS := SS FF
GDS_PYTHON     ?= $(or $(PYTHON_EXE),python3)

FLOW_COMMON := flow/common/stage.tcl flow/common/scan.tcl flow/common/grid.tcl \
               flow/settings/kit.tcl
LATE_COMMON := flow/common/clock.tcl flow/common/report.tcl
BANK_VIEWS  := $(VIEWS_DIR)/bin_bank.lef \
               $(VIEWS_DIR)/bin_bank_SS.lib \
               $(VIEWS_DIR)/bin_bank_TT.lib \
               $(VIEWS_DIR)/bin_bank_FF.lib

ifndef PNR
$(error PNR names no layout tool; include tools/tools.mk first)
endif

STAGES := 1_floorplan 2_pdn 3_place 4_cts 5_route 6_final
.PRECIOUS: $(foreach stage,$(STAGES),$(PNR_DIR)/%/$(stage).odb $(PNR_DIR)/%/$(stage).def)

# Environment of one layout session: level, then its corners
flow_env = LEVEL=$(1) CORNER=$(firstword $(2)) CORNERS="$(2)" \
           PNR_OUT=$(PNR_DIR)/$(1) \
           SYNTH_NETLIST=build/synth/$(1)/synth.v \
           FLOW_SDC=constraints/$(1)_func.sdc \
           VIEWS_DIR=$(VIEWS_DIR) \
           ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
           FLOW_THREADS=$(FLOW_THREADS) \
           FLOW_HOOKS=$(PNR_HOOKS)

# Session with its log, which shows its tail when the stage fails
run_stage = mkdir -p $(PNR_DIR)/$(1)/logs && \
            $(call flow_env,$(1),$(3)) $(PNR) $(2) > $(PNR_DIR)/$(1)/logs/$(4).log 2>&1 || \
            (tail -40 $(PNR_DIR)/$(1)/logs/$(4).log; exit 1)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: floorplan pdn place cts route final views pictures
floorplan: $(PNR_DIR)/bin_bank/1_floorplan.odb $(PNR_DIR)/neverset_bin/1_floorplan.odb
pdn:       $(PNR_DIR)/bin_bank/2_pdn.odb $(PNR_DIR)/neverset_bin/2_pdn.odb
place:     $(PNR_DIR)/bin_bank/3_place.odb $(PNR_DIR)/neverset_bin/3_place.odb
cts:       $(PNR_DIR)/bin_bank/4_cts.odb $(PNR_DIR)/neverset_bin/4_cts.odb
route:     $(PNR_DIR)/bin_bank/5_route.odb $(PNR_DIR)/neverset_bin/5_route.odb
final:     $(PNR_DIR)/bin_bank/final.gds $(PNR_DIR)/neverset_bin/final.gds
views:     $(BANK_VIEWS)

# Each stage depends on the content of its own sources, not their dates
$(foreach level,bin_bank neverset_bin,$(eval $(call stamp_rule,floorplan-$(level),\
  constraints/$(level)_func.sdc constraints/$(level)_common.tcl flow/$(level)/floorplan.tcl \
  flow/settings/$(level).tcl $(FLOW_COMMON) $(PNR_HOOKS))))
$(foreach level,bin_bank neverset_bin,$(eval $(call stamp_rule,pdn-$(level),flow/$(level)/pdn.tcl)))
$(foreach level,bin_bank neverset_bin,$(eval $(call stamp_rule,place-$(level),flow/$(level)/place.tcl)))
$(foreach level,bin_bank neverset_bin,$(eval $(call stamp_rule,cts-$(level),flow/$(level)/cts.tcl $(LATE_COMMON))))
$(foreach level,bin_bank neverset_bin,$(eval $(call stamp_rule,route-$(level),flow/$(level)/route.tcl $(LATE_COMMON))))
$(foreach level,bin_bank neverset_bin,$(eval $(call stamp_rule,final-$(level),flow/$(level)/final.tcl flow/common/gds.py)))
$(eval $(call stamp_rule,abstract,flow/bin_bank/abstract.tcl constraints/bin_bank_func.sdc constraints/bin_bank_common.tcl))
$(eval $(call stamp_rule,picture,flow/common/picture.tcl))

$(PNR_DIR)/%/1_floorplan.odb $(PNR_DIR)/%/1_floorplan.def: build/synth/%/synth.v $(STAMP_DIR)/floorplan-%.sha
	$(call run_stage,$*,flow/$*/floorplan.tcl,SS,1_floorplan)

$(PNR_DIR)/%/2_pdn.odb $(PNR_DIR)/%/2_pdn.def: $(PNR_DIR)/%/1_floorplan.odb $(STAMP_DIR)/pdn-%.sha
	$(call run_stage,$*,flow/$*/pdn.tcl,SS,2_pdn)

$(PNR_DIR)/%/3_place.odb $(PNR_DIR)/%/3_place.def: $(PNR_DIR)/%/2_pdn.odb $(STAMP_DIR)/place-%.sha
	$(call run_stage,$*,flow/$*/place.tcl,SS,3_place)

$(PNR_DIR)/%/4_cts.odb $(PNR_DIR)/%/4_cts.def: $(PNR_DIR)/%/3_place.odb $(STAMP_DIR)/cts-%.sha
	$(call run_stage,$*,flow/$*/cts.tcl,$(REPAIR_CORNERS),4_cts)

$(PNR_DIR)/%/5_route.odb $(PNR_DIR)/%/5_route.def: $(PNR_DIR)/%/4_cts.odb $(STAMP_DIR)/route-%.sha
	$(call run_stage,$*,flow/$*/route.tcl,$(REPAIR_CORNERS),5_route)

# The final stage fills the rows and writes the DEF and the netlist that
# sign-off reads. The GDS merge then streams the DEF with the cells' and
# macros' layouts. final.def is the stage's own DEF under sign-off's name.
$(PNR_DIR)/%/6_final.odb $(PNR_DIR)/%/6_final.def $(PNR_DIR)/%/final.v: \
    $(PNR_DIR)/%/5_route.odb $(STAMP_DIR)/final-%.sha
	$(call run_stage,$*,flow/$*/final.tcl,$(REPAIR_CORNERS),6_final)

$(PNR_DIR)/%/final.gds: $(PNR_DIR)/%/6_final.def $(STAMP_DIR)/final-%.sha
	ln -f $(PNR_DIR)/$*/6_final.def $(PNR_DIR)/$*/final.def
	LEVEL=$* GDS_DEF=$(PNR_DIR)/$*/final.def GDS_OUT=$@ VIEWS_DIR=$(VIEWS_DIR) \
	GDS_BLOCKS="$(GDS_BLOCKS_$*)" \
	$(GDS_PYTHON) flow/common/gds.py > $(PNR_DIR)/$*/logs/gds.log 2>&1 || \
	(tail -20 $(PNR_DIR)/$*/logs/gds.log; exit 1)

# The top's GDS holds the bank's.
GDS_BLOCKS_neverset_bin := $(PNR_DIR)/bin_bank/final.gds
$(PNR_DIR)/neverset_bin/final.gds: $(PNR_DIR)/bin_bank/final.gds

# The top places the banks by their abstract and times them by their views.
$(PNR_DIR)/neverset_bin/1_floorplan.odb: $(BANK_VIEWS)

# ----------------------------------------------------------------------------
# Bank views
# ----------------------------------------------------------------------------

# Each corner's view comes from a session that has only that corner loaded.
$(VIEWS_DIR)/bin_bank.lef $(VIEWS_DIR)/bin_bank_SS.lib &: \
    $(PNR_DIR)/bin_bank/$(ABSTRACT_STAGE).odb $(STAMP_DIR)/abstract.sha
	$(call run_stage,bin_bank,flow/bin_bank/abstract.tcl,SS,abstract_SS)

$(VIEWS_DIR)/bin_bank_TT.lib $(VIEWS_DIR)/bin_bank_FF.lib: $(VIEWS_DIR)/bin_bank_%.lib: \
    $(PNR_DIR)/bin_bank/$(ABSTRACT_STAGE).odb $(STAMP_DIR)/abstract.sha
	$(call run_stage,bin_bank,flow/bin_bank/abstract.tcl,$*,abstract_$*)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

pictures: $(PNR_DIR)/bin_bank/3_place.png $(PNR_DIR)/neverset_bin/3_place.png \
          $(PNR_DIR)/bin_bank/6_final.png $(PNR_DIR)/neverset_bin/6_final.png

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def $(STAMP_DIR)/picture.sha
	LEVEL=$(firstword $(subst /, ,$*)) VIEWS_DIR=$(VIEWS_DIR) \
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl > $(@:.png=.picture.log) 2>&1 || \
	(tail -20 $(@:.png=.picture.log); exit 1)

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bin_bank check-floorplan-neverset_bin check-floorplan-bad
check-floorplan: check-floorplan-bin_bank check-floorplan-neverset_bin check-floorplan-bad

check-floorplan-bin_bank check-floorplan-neverset_bin: check-floorplan-%: $(PNR_DIR)/%/3_place.odb
	LEVEL=$* CHECK_DEF=$(PNR_DIR)/$*/3_place.def VIEWS_DIR=$(VIEWS_DIR) \
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a floorplan that misses every target. Its report
# goes to a log, so that its failures are not read as the project's.
check-floorplan-bad:
	mkdir -p $(PNR_DIR)
	if LEVEL=bin_bank CHECK_DEF=tests/cases/floorplan_bad/bin_bank.def \
	   $(OPENROAD) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed the bad floorplan"; exit 1; \
	fi
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(PNR_DIR)/check_floorplan_bad.log || \
	  (tail -20 $(PNR_DIR)/check_floorplan_bad.log; echo "check_floorplan did not run"; exit 1)
	echo "check_floorplan rejects the bad floorplan: $$(grep -c '^FAIL' $(PNR_DIR)/check_floorplan_bad.log) items"

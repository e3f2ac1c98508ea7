# ============================================================================
# eco.mk
# Release 1.2 change, made on a copy of the released sources
# ============================================================================

ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB_FILES  := $(addprefix $(ECO_SRC)/,$(wildcard tb/*.sv))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# rtl/ and tb/ stay as released. The copy is made again whenever the content
# of a source or a patch changes, and a patch that does not apply cleanly
# stops the build.
$(eval $(call stamp_rule,eco-src,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES)))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMP_DIR)/eco-src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	touch $@

$(ECO_RTL_FILES) $(ECO_TB_FILES): $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------

# Registers whose logic the RTL patch changes besides the new ones: the read
# data register of the bus, which takes the new word and the ID version.
ECO_CHANGED := u_regs.read_data[*]
ECO_PATCH   := $(ECO_DIR)/patch/patch.tcl
ECO_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,\
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef) $(VIEWS_DIR)/bin_bank.lef

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

$(ECO_PATCH): build/synth/neverset_bin/synth.v build/eco/synth/neverset_bin/synth.v \
              scripts/eco_patch.py $(VIEWS_DIR)/bin_bank.lef
	mkdir -p $(@D)
	python3 scripts/eco_patch.py \
	  --old build/synth/neverset_bin/synth.v \
	  --new build/eco/synth/neverset_bin/synth.v \
	  $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --changed ,$(ECO_CHANGED)) \
	  --patch $@ --report $(@D)/report.txt

# ----------------------------------------------------------------------------
# Layout of the change
# ----------------------------------------------------------------------------

# The routed top of release 1.1, as its stages rebuild it, is the start.
ECO_PNR   := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)/neverset_bin/5_route.odb

eco_env = LEVEL=neverset_bin CORNER=SS CORNERS="$(REPAIR_CORNERS)" \
          PNR_OUT=$(ECO_PNR) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) \
          FLOW_SDC=constraints/neverset_bin_func.sdc VIEWS_DIR=$(VIEWS_DIR) \
          FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(PNR_HOOKS)

eco_stage = mkdir -p $(ECO_PNR)/logs && \
            $(eco_env) $(PNR) $(1) > $(ECO_PNR)/logs/$(2).log 2>&1 || \
            (tail -40 $(ECO_PNR)/logs/$(2).log; exit 1)

$(eval $(call stamp_rule,eco-place,flow/neverset_bin/eco_place.tcl $(FLOW_COMMON) $(LATE_COMMON) \
  flow/settings/neverset_bin.tcl flow/settings/neverset_bin_eco.tcl constraints/neverset_bin_func.sdc \
  constraints/neverset_bin_common.tcl))

.PHONY: eco-place
eco-place: $(ECO_PNR)/7_eco_place.odb

$(ECO_PNR)/7_eco_place.odb $(ECO_PNR)/7_eco_place.def: $(ECO_START) $(ECO_PATCH) $(STAMP_DIR)/eco-place.sha $(BANK_VIEWS)
	$(call eco_stage,flow/neverset_bin/eco_place.tcl,7_eco_place)

$(eval $(call stamp_rule,eco-route,flow/neverset_bin/eco_route.tcl $(PNR_HOOKS)))

.PHONY: eco-route eco
eco-route: $(ECO_PNR)/7_eco.odb
eco: $(ECO_PNR)/final.gds

$(ECO_PNR)/7_eco.odb $(ECO_PNR)/7_eco.def $(ECO_PNR)/final.v: \
    $(ECO_PNR)/7_eco_place.odb $(STAMP_DIR)/eco-route.sha
	$(call eco_stage,flow/neverset_bin/eco_route.tcl,7_eco)
	ln -f $(ECO_PNR)/7_eco.odb $(ECO_PNR)/6_final.odb
	ln -f $(ECO_PNR)/7_eco.def $(ECO_PNR)/6_final.def

# The final database and DEF also stand under the final stage's name, which
# the hand-off and survey scripts open. The changed top's GDS holds the
# partition's GDS of release 1.1.
$(ECO_PNR)/final.gds: $(ECO_PNR)/7_eco.def $(PNR_DIR)/bin_bank/final.gds $(STAMP_DIR)/final-neverset_bin.sha
	ln -f $(ECO_PNR)/7_eco.def $(ECO_PNR)/final.def
	LEVEL=neverset_bin GDS_DEF=$(ECO_PNR)/final.def GDS_OUT=$@ VIEWS_DIR=$(VIEWS_DIR) \
	GDS_BLOCKS="$(PNR_DIR)/bin_bank/final.gds" \
	$(GDS_PYTHON) flow/common/gds.py > $(ECO_PNR)/logs/gds.log 2>&1 || \
	(tail -20 $(ECO_PNR)/logs/gds.log; exit 1)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: eco-pictures
eco-pictures: $(ECO_PNR)/7_eco_place.png $(ECO_PNR)/7_eco.png

$(ECO_PNR)/%.png: $(ECO_PNR)/%.def flow/neverset_bin/eco_picture.tcl
	LEVEL=neverset_bin VIEWS_DIR=$(VIEWS_DIR) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	PICTURE_ADDED=$(ECO_PNR)/reports/eco_added.txt PICTURE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/neverset_bin/eco_picture.tcl > $(@:.png=.picture.log) 2>&1 || \
	(tail -20 $(@:.png=.picture.log); exit 1)

# ----------------------------------------------------------------------------
# Checks of the change
# ----------------------------------------------------------------------------

.PHONY: eco-bench eco-mutants eco-scan-shift

eco-bench: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/neverset_bin_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff_bench/neverset_bin_eco

eco-mutants: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/neverset_bin_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff_mutants/neverset_bin_eco

# The scan shift bench of the changed top, its chains traced anew from its
# netlist, in a check folder of its own
eco-scan-shift: $(ECO_PNR)/7_eco.def
	$(MAKE) --no-print-directory scan-shift-neverset_bin \
	  CHECK_DIR=build/checks_eco LAYOUT_DEF_neverset_bin=$(ECO_PNR)/7_eco.def

# The four-state reset check of the changed design: the patched RTL, its
# synthesized top with the partition's netlist, and the changed top's routed
# netlist with the partition's, each in a folder of its own. The routed
# netlists are written from the DEFs in the check folder of the change.
ECO_CHECK_DIR := build/checks_eco

.PHONY: eco-xcheck eco-xcheck-rtl eco-xcheck-synth eco-xcheck-layout
eco-xcheck: eco-xcheck-rtl eco-xcheck-synth eco-xcheck-layout

eco-xcheck-rtl: $(ECO_SRC)/applied $(XCHECK_BENCH)
	mkdir -p $(ECO_CHECK_DIR)/xcheck_rtl
	printf '%s\n' $(ECO_RTL_FILES) $(MACRO_MODELS) sim/icg_cell.sv $(XCHECK_BENCH) \
	  > $(ECO_CHECK_DIR)/xcheck_rtl/files.f
	$(call run_check,$(ECO_CHECK_DIR)/xcheck_rtl,$(call SIM_RUN,$(ECO_CHECK_DIR)/xcheck_rtl/files.f,reset_x_tb),XCHECK PASS)

# The netlists are taken as they stand, so that the check never starts a
# synthesis run.
ECO_SYNTH_NETLISTS := build/eco/synth/neverset_bin/synth.v build/synth/bin_bank/synth.v

eco-xcheck-synth: $(ECO_SRC)/applied $(XCHECK_BENCH) $(CELL_STAMP)
	@for netlist in $(ECO_SYNTH_NETLISTS); do \
	  test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; \
	done
	mkdir -p $(ECO_CHECK_DIR)/xcheck_synth
	$(call gate_list,$(ECO_SRC)/rtl/bin_pkg.sv $(ECO_SYNTH_NETLISTS),$(ECO_CHECK_DIR)/xcheck_synth/files.f,$(XCHECK_BENCH))
	$(call run_check,$(ECO_CHECK_DIR)/xcheck_synth,$(call SIM_RUN_GATE,$(ECO_CHECK_DIR)/xcheck_synth/files.f,reset_x_tb),XCHECK PASS)

eco-xcheck-layout: $(ECO_PNR)/7_eco.def
	$(MAKE) --no-print-directory xcheck-layout \
	  CHECK_DIR=$(ECO_CHECK_DIR) LAYOUT_DEF_neverset_bin=$(ECO_PNR)/7_eco.def

# The scan case of the stall counts in the four-state simulator: the patched
# RTL, the changed top's routed netlist with the partition's, and a bad RTL
# copy whose counters ignore the core reset. The simulator ends a failing
# bench with a normal exit, so only its BENCH lines decide.
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/tb/,bin_ref_model.sv bin_tb_traffic.sv neverset_bin_tb.sv)
ECO_SCAN_CASE   := +test=stalls +seed=2 +stalls_case=scan +period_ns=0.909
ECO_BAD_TOP     := $(ECO_CHECK_DIR)/stalls_scan_bad/neverset_bin.sv

expect_bench_failure = timeout $(CHECK_TIMEOUT) $(2) > $(1)/run.log 2>&1; status=$$?; \
                       grep -E '^(BENCH|stalls)' $(1)/run.log | tail -n 12; \
                       if [ $$status -eq 124 ] || grep -q '^BENCH PASS' $(1)/run.log || \
                          ! grep -q '^BENCH FAIL' $(1)/run.log; then \
                         tail -n 5 $(1)/run.log; echo "FAIL: the check did not reject the broken input (exit $$status)"; exit 1; \
                       fi; \
                       echo "PASS: the check rejected the broken input"

.PHONY: eco-stalls-scan eco-stalls-scan-rtl eco-stalls-scan-layout eco-stalls-scan-bad
eco-stalls-scan: eco-stalls-scan-rtl eco-stalls-scan-layout

eco-stalls-scan-rtl: $(ECO_SRC)/applied
	mkdir -p $(ECO_CHECK_DIR)/stalls_scan_rtl
	printf '%s\n' $(ECO_RTL_FILES) $(MACRO_MODELS) sim/icg_cell.sv $(ECO_BENCH_FILES) \
	  > $(ECO_CHECK_DIR)/stalls_scan_rtl/files.f
	$(call run_check,$(ECO_CHECK_DIR)/stalls_scan_rtl,$(call SIM_RUN,$(ECO_CHECK_DIR)/stalls_scan_rtl/files.f,neverset_bin_tb) $(ECO_SCAN_CASE),BENCH PASS)

eco-stalls-scan-layout: $(ECO_SRC)/applied $(ECO_PNR)/7_eco.def $(CELL_STAMP)
	$(MAKE) --no-print-directory CHECK_DIR=$(ECO_CHECK_DIR) LAYOUT_DEF_neverset_bin=$(ECO_PNR)/7_eco.def \
	  $(ECO_CHECK_DIR)/neverset_bin/layout.v $(ECO_CHECK_DIR)/bin_bank/layout.v
	mkdir -p $(ECO_CHECK_DIR)/stalls_scan_layout
	$(call gate_list,$(ECO_SRC)/rtl/bin_pkg.sv $(ECO_CHECK_DIR)/neverset_bin/layout.v $(ECO_CHECK_DIR)/bin_bank/layout.v,$(ECO_CHECK_DIR)/stalls_scan_layout/files.f,$(ECO_BENCH_FILES))
	$(call run_check,$(ECO_CHECK_DIR)/stalls_scan_layout,$(call SIM_RUN_GATE,$(ECO_CHECK_DIR)/stalls_scan_layout/files.f,neverset_bin_tb) $(ECO_SCAN_CASE),BENCH PASS)

eco-stalls-scan-bad: $(ECO_SRC)/applied tests/cases/stalls_scan_bad/keep_counts.tcl
	mkdir -p $(ECO_CHECK_DIR)/stalls_scan_bad
	tclsh tests/cases/stalls_scan_bad/keep_counts.tcl $(ECO_SRC)/rtl/neverset_bin.sv $(ECO_BAD_TOP)
	printf '%s\n' $(patsubst $(ECO_SRC)/rtl/neverset_bin.sv,$(ECO_BAD_TOP),$(ECO_RTL_FILES)) \
	  $(MACRO_MODELS) sim/icg_cell.sv $(ECO_BENCH_FILES) > $(ECO_CHECK_DIR)/stalls_scan_bad/files.f
	$(call expect_bench_failure,$(ECO_CHECK_DIR)/stalls_scan_bad,$(call SIM_RUN,$(ECO_CHECK_DIR)/stalls_scan_bad/files.f,neverset_bin_tb) $(ECO_SCAN_CASE))

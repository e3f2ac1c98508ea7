# ============================================================================
# checks.mk
# Reset X, scan, stall count and read queue checks
# ============================================================================

ifndef SIM_RUN
$(error SIM_RUN names no simulator; include tools/tools.mk first)
endif
ifndef PNR
$(error PNR names no layout tool; include tools/tools.mk first)
endif

CHECK_DIR     := build/checks
CHECK_TIMEOUT ?= 600
PNR_DIR       ?= build/pnr
VIEWS_DIR     ?= build/views

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS    := $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
MACRO_MODELS  := sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv
CELL_STAMP    := $(CHECK_DIR)/cells/stamp

# The kit has models for its RVT cells only. The LVT and SLVT cells have the
# same functions, so renamed copies are made here, without the primitives
# that the RVT files already define.
$(CELL_STAMP): $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(KIT_MODEL_DIR)"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $(KIT_MODELS); do \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	touch $@

# File list of a netlist run: netlists, macro and cell models, bench
gate_list = printf '%s\n' $(1) $(MACRO_MODELS) $(KIT_MODELS) > $(2) && \
            ls $(CHECK_DIR)/cells/*.v >> $(2) && \
            printf '%s\n' $(3) >> $(2)

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# A run passes on exit 0 with its PASS line. A crash, a time-out or a
# missing line fails.
run_check = timeout $(CHECK_TIMEOUT) $(2) > $(1)/run.log 2>&1; status=$$?; \
            grep -E '^(reset_x_tb|scan_shift_tb|XCHECK|SCAN)' $(1)/run.log | tail -n 30; \
            if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(1)/run.log; then \
              tail -n 5 $(1)/run.log; echo "FAIL: exit $$status, log $(1)/run.log"; exit 1; \
            fi

# A broken input passes only when the check reports its own FAIL line.
expect_failure = timeout $(CHECK_TIMEOUT) $(2) > $(1)/run.log 2>&1; status=$$?; \
                 grep -E '^(reset_x_tb|scan_shift_tb|XCHECK|SCAN)' $(1)/run.log | tail -n 12; \
                 if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '^$(3)' $(1)/run.log; then \
                   tail -n 5 $(1)/run.log; echo "FAIL: the check did not reject the broken input (exit $$status)"; exit 1; \
                 fi; \
                 echo "PASS: the check rejected the broken input"

# The simulator ends a failing bench with a normal exit, so a broken input
# passes only on the bench's own FAIL line, without a PASS line.
expect_bench_failure = timeout $(CHECK_TIMEOUT) $(2) > $(1)/run.log 2>&1; status=$$?; \
                       grep -E '^(BENCH|stalls)' $(1)/run.log | tail -n 12; \
                       if [ $$status -eq 124 ] || grep -q '^BENCH PASS' $(1)/run.log || \
                          ! grep -q '^BENCH FAIL' $(1)/run.log; then \
                         tail -n 5 $(1)/run.log; echo "FAIL: the check did not reject the broken input (exit $$status)"; exit 1; \
                       fi; \
                       echo "PASS: the check rejected the broken input"

# ----------------------------------------------------------------------------
# Layout netlists
# ----------------------------------------------------------------------------

# The last stage's DEF of each level, unless named
LAYOUT_DEF_bin_bank     ?= $(lastword $(sort $(wildcard $(PNR_DIR)/bin_bank/[0-9]_*.def)))
LAYOUT_DEF_neverset_bin ?= $(lastword $(sort $(wildcard $(PNR_DIR)/neverset_bin/[0-9]_*.def)))

.PHONY: check-force
check-force:

# Rewritten on every call, so that a netlist never outlives its DEF.
$(CHECK_DIR)/%/layout.v: check-force scripts/layout_netlist.tcl
	@test -n "$(LAYOUT_DEF_$*)" || { echo "FAIL: no layout DEF of $* under $(PNR_DIR)/$*"; exit 1; }
	mkdir -p $(@D)
	LEVEL=$* VIEWS_DIR=$(VIEWS_DIR) NETLIST_DEF=$(LAYOUT_DEF_$*) NETLIST_OUT=$@ \
	  $(PNR) scripts/layout_netlist.tcl > $(@D)/layout.log 2>&1 || (tail -20 $(@D)/layout.log; exit 1)
	@echo "$@ from $(LAYOUT_DEF_$*)"

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------

XCHECK_BENCH := tests/reset_x_tb.sv

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-layout
xcheck: xcheck-rtl xcheck-synth xcheck-layout

xcheck-rtl: $(RTL_FILES) $(XCHECK_BENCH)
	mkdir -p $(CHECK_DIR)/xcheck_rtl
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) sim/icg_cell.sv $(XCHECK_BENCH) > $(CHECK_DIR)/xcheck_rtl/files.f
	$(call run_check,$(CHECK_DIR)/xcheck_rtl,$(call SIM_RUN,$(CHECK_DIR)/xcheck_rtl/files.f,reset_x_tb),XCHECK PASS)

# The synthesized netlists are taken as they stand, so that a check never
# starts a synthesis run.
SYNTH_NETLISTS := build/synth/neverset_bin/synth.v build/synth/bin_bank/synth.v

xcheck-synth: $(XCHECK_BENCH) $(CELL_STAMP)
	@for netlist in $(SYNTH_NETLISTS); do \
	  test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; \
	done
	mkdir -p $(CHECK_DIR)/xcheck_synth
	$(call gate_list,rtl/bin_pkg.sv $(SYNTH_NETLISTS),$(CHECK_DIR)/xcheck_synth/files.f,$(XCHECK_BENCH))
	$(call run_check,$(CHECK_DIR)/xcheck_synth,$(call SIM_RUN_GATE,$(CHECK_DIR)/xcheck_synth/files.f,reset_x_tb),XCHECK PASS)

xcheck-layout: $(CHECK_DIR)/neverset_bin/layout.v $(CHECK_DIR)/bin_bank/layout.v $(XCHECK_BENCH) $(CELL_STAMP)
	mkdir -p $(CHECK_DIR)/xcheck_layout
	$(call gate_list,rtl/bin_pkg.sv $(CHECK_DIR)/neverset_bin/layout.v $(CHECK_DIR)/bin_bank/layout.v,$(CHECK_DIR)/xcheck_layout/files.f,$(XCHECK_BENCH))
	$(call run_check,$(CHECK_DIR)/xcheck_layout,$(call SIM_RUN_GATE,$(CHECK_DIR)/xcheck_layout/files.f,reset_x_tb),XCHECK PASS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_CLOCKS_bin_bank     := core_clk
SCAN_CLOCKS_neverset_bin := core_clk fabric_clk

# The top's chains 0 to 15 run through the banks, so the bank netlist is
# linked in.
SCAN_LINK_bin_bank       :=
SCAN_LINK_neverset_bin   := $(CHECK_DIR)/bin_bank/layout.v

# Bench and chain report of one netlist: $(1) folder, $(2) top, $(3) netlists
scan_bench = tclsh tests/scan_shift.tcl -top $(2) -clocks "$(SCAN_CLOCKS_$(2))" \
               -bench $(1)/scan_shift_tb.sv -report $(1)/chains.txt $(3) && \
             cat $(1)/chains.txt

.PHONY: scan-shift scan-shift-bin_bank scan-shift-neverset_bin
scan-shift: scan-shift-bin_bank scan-shift-neverset_bin

# The top waits for the bank, which writes the netlist it links.
scan-shift-neverset_bin: scan-shift-bin_bank

scan-shift-bin_bank scan-shift-neverset_bin: scan-shift-%: \
    $(CHECK_DIR)/%/layout.v tests/scan_shift.tcl $(CELL_STAMP)
	mkdir -p $(CHECK_DIR)/scan_$*
	$(call scan_bench,$(CHECK_DIR)/scan_$*,$*,$(CHECK_DIR)/$*/layout.v $(SCAN_LINK_$*))
	$(call gate_list,$(CHECK_DIR)/$*/layout.v $(SCAN_LINK_$*),$(CHECK_DIR)/scan_$*/files.f,$(CHECK_DIR)/scan_$*/scan_shift_tb.sv)
	$(call run_check,$(CHECK_DIR)/scan_$*,$(call SIM_RUN_GATE,$(CHECK_DIR)/scan_$*/files.f,scan_shift_tb),SCAN PASS)

# ----------------------------------------------------------------------------
# Stall counts after scan
# ----------------------------------------------------------------------------

# The bench's scan case of the stall counts, in four states, on the RTL and
# on the layout netlists of both levels
STALLS_BENCH := tb/bin_ref_model.sv tb/bin_tb_traffic.sv tb/neverset_bin_tb.sv
STALLS_CASE  := +test=stalls +seed=2 +stalls_case=scan +period_ns=0.909

.PHONY: stalls-scan stalls-scan-rtl stalls-scan-layout
stalls-scan: stalls-scan-rtl stalls-scan-layout

stalls-scan-rtl: $(RTL_FILES) $(STALLS_BENCH)
	mkdir -p $(CHECK_DIR)/stalls_scan_rtl
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) sim/icg_cell.sv $(STALLS_BENCH) > $(CHECK_DIR)/stalls_scan_rtl/files.f
	$(call run_check,$(CHECK_DIR)/stalls_scan_rtl,$(call SIM_RUN,$(CHECK_DIR)/stalls_scan_rtl/files.f,neverset_bin_tb) $(STALLS_CASE),BENCH PASS)

stalls-scan-layout: $(CHECK_DIR)/neverset_bin/layout.v $(CHECK_DIR)/bin_bank/layout.v $(STALLS_BENCH) $(CELL_STAMP)
	mkdir -p $(CHECK_DIR)/stalls_scan_layout
	$(call gate_list,rtl/bin_pkg.sv $(CHECK_DIR)/neverset_bin/layout.v $(CHECK_DIR)/bin_bank/layout.v,$(CHECK_DIR)/stalls_scan_layout/files.f,$(STALLS_BENCH))
	$(call run_check,$(CHECK_DIR)/stalls_scan_layout,$(call SIM_RUN_GATE,$(CHECK_DIR)/stalls_scan_layout/files.f,neverset_bin_tb) $(STALLS_CASE),BENCH PASS)

# ----------------------------------------------------------------------------
# Read queue bound of the list ports
# ----------------------------------------------------------------------------

# The released RTL is frozen and the sign-off bench sees only the ports, so
# the read queue bound is attached to every list port by a bind, in a run of
# its own. It takes the top bench through two cases that fill the queues.
LIST_QUEUE_BIND  := tests/list_queue_bind.sv
LIST_QUEUE_BENCH := tb/bin_ref_model.sv tb/bin_tb_traffic.sv tb/neverset_bin_tb.sv
LIST_QUEUE_TESTS := review flush

# File list of the bench with the bind: $(1) list, $(2) RTL files
list_queue_files = printf '%s\n' $(2) $(MACRO_MODELS) sim/icg_cell.sv $(LIST_QUEUE_BENCH) $(LIST_QUEUE_BIND) > $(1)

# A run passes with its own PASS line and the bench's.
list_queue_run = $(call run_check,$(1),$(call SIM_RUN,$(1)/files.f,neverset_bin_tb) +test=$(2),LIST QUEUE PASS); \
                 grep '^LIST QUEUE' $(1)/run.log; \
                 grep -q '^BENCH PASS' $(1)/run.log || { echo "FAIL: no BENCH PASS, log $(1)/run.log"; exit 1; }

.PHONY: list-queue-check $(addprefix list-queue-,$(LIST_QUEUE_TESTS))
list-queue-check: $(addprefix list-queue-,$(LIST_QUEUE_TESTS))

$(addprefix list-queue-,$(LIST_QUEUE_TESTS)): list-queue-%: $(RTL_FILES) $(LIST_QUEUE_BENCH) $(LIST_QUEUE_BIND)
	mkdir -p $(CHECK_DIR)/list_queue/$*
	$(call list_queue_files,$(CHECK_DIR)/list_queue/$*/files.f,$(RTL_FILES))
	$(call list_queue_run,$(CHECK_DIR)/list_queue/$*,$*)

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

.PHONY: checks-bad xcheck-bad scan-shift-bad list-queue-check-bad
checks-bad: xcheck-bad scan-shift-bad list-queue-check-bad

# Chunk merge stage whose output valid has lost its reset
xcheck-bad: $(RTL_FILES) $(XCHECK_BENCH) tests/cases/reset_x_bad/drop_reset.tcl
	mkdir -p $(CHECK_DIR)/xcheck_bad
	tclsh tests/cases/reset_x_bad/drop_reset.tcl rtl/bin_chunk_merge.sv $(CHECK_DIR)/xcheck_bad/bin_chunk_merge.sv
	printf '%s\n' $(patsubst rtl/bin_chunk_merge.sv,$(CHECK_DIR)/xcheck_bad/bin_chunk_merge.sv,$(RTL_FILES)) \
	  $(MACRO_MODELS) sim/icg_cell.sv $(XCHECK_BENCH) > $(CHECK_DIR)/xcheck_bad/files.f
	$(call expect_failure,$(CHECK_DIR)/xcheck_bad,$(call SIM_RUN,$(CHECK_DIR)/xcheck_bad/files.f,reset_x_tb),XCHECK FAIL)

# Bank netlist with one scan flop out of shift
scan-shift-bad: $(CHECK_DIR)/bin_bank/layout.v tests/scan_shift.tcl tests/cases/scan_shift_bad/tie_scan_enable.tcl $(CELL_STAMP)
	mkdir -p $(CHECK_DIR)/scan_bad
	tclsh tests/cases/scan_shift_bad/tie_scan_enable.tcl $(CHECK_DIR)/bin_bank/layout.v $(CHECK_DIR)/scan_bad/layout.v
	$(call scan_bench,$(CHECK_DIR)/scan_bad,bin_bank,$(CHECK_DIR)/scan_bad/layout.v)
	$(call gate_list,$(CHECK_DIR)/scan_bad/layout.v,$(CHECK_DIR)/scan_bad/files.f,$(CHECK_DIR)/scan_bad/scan_shift_tb.sv)
	$(call expect_failure,$(CHECK_DIR)/scan_bad,$(call SIM_RUN_GATE,$(CHECK_DIR)/scan_bad/files.f,scan_shift_tb),SCAN FAIL)

# Top whose stall counters ignore the core reset
STALLS_BAD_TOP := $(CHECK_DIR)/stalls_scan_bad/neverset_bin.sv

.PHONY: stalls-scan-bad
stalls-scan-bad: $(RTL_FILES) $(STALLS_BENCH) tests/cases/stalls_scan_bad/keep_counts.tcl
	mkdir -p $(CHECK_DIR)/stalls_scan_bad
	tclsh tests/cases/stalls_scan_bad/keep_counts.tcl rtl/neverset_bin.sv $(STALLS_BAD_TOP)
	printf '%s\n' $(patsubst rtl/neverset_bin.sv,$(STALLS_BAD_TOP),$(RTL_FILES)) \
	  $(MACRO_MODELS) sim/icg_cell.sv $(STALLS_BENCH) > $(CHECK_DIR)/stalls_scan_bad/files.f
	$(call expect_bench_failure,$(CHECK_DIR)/stalls_scan_bad,$(call SIM_RUN,$(CHECK_DIR)/stalls_scan_bad/files.f,neverset_bin_tb) $(STALLS_CASE))

# Mutant 106 of the list port inverts the load of the last queue place when
# a read and a push meet. It can only change a result when the push meets a
# full queue, which the table's hold never allows, so the bound stays silent
# on it and the bench passes. The bound is then shown to fire on the same
# mutant with the hold one place late, which lets a full queue be pushed.
# That copy loses the port's own bound, so that only the bound in the bind
# can report the fault.
LIST_QUEUE_MUTANT  := s/if (queue_push && (32'(queue_count_q) == i + 1))/if (queue_push \&\& ((i == QUEUE - 1) ? !(32'(queue_count_q) == i + 1) : (32'(queue_count_q) == i + 1)))/
LIST_QUEUE_LATE    := s/FILL_W'(1)/FILL_W'(2)/g
LIST_QUEUE_UNBOUND := /Read queue bound/,/QUEUE)));/d

list-queue-check-bad: $(RTL_FILES) $(LIST_QUEUE_BENCH) $(LIST_QUEUE_BIND)
	mkdir -p $(CHECK_DIR)/list_queue_mutant $(CHECK_DIR)/list_queue_bad
	sed -e "$(LIST_QUEUE_MUTANT)" rtl/bin_list.sv > $(CHECK_DIR)/list_queue_mutant/bin_list.sv
	grep -q 'i == QUEUE - 1' $(CHECK_DIR)/list_queue_mutant/bin_list.sv || { echo "FAIL: mutant 106 not made"; exit 1; }
	sed -e "$(LIST_QUEUE_LATE)" -e "$(LIST_QUEUE_UNBOUND)" $(CHECK_DIR)/list_queue_mutant/bin_list.sv > $(CHECK_DIR)/list_queue_bad/bin_list.sv
	grep -q "queue_count_q > FILL_W'(2)" $(CHECK_DIR)/list_queue_bad/bin_list.sv || { echo "FAIL: late hold not made"; exit 1; }
	! grep -q 'Read queue bound' $(CHECK_DIR)/list_queue_bad/bin_list.sv || { echo "FAIL: port bound not removed"; exit 1; }
	$(call list_queue_files,$(CHECK_DIR)/list_queue_mutant/files.f,$(patsubst rtl/bin_list.sv,$(CHECK_DIR)/list_queue_mutant/bin_list.sv,$(RTL_FILES)))
	$(call list_queue_files,$(CHECK_DIR)/list_queue_bad/files.f,$(patsubst rtl/bin_list.sv,$(CHECK_DIR)/list_queue_bad/bin_list.sv,$(RTL_FILES)))
	$(call list_queue_run,$(CHECK_DIR)/list_queue_mutant,review)
	$(call expect_failure,$(CHECK_DIR)/list_queue_bad,$(call SIM_RUN,$(CHECK_DIR)/list_queue_bad/files.f,neverset_bin_tb) +test=review,.*LIST QUEUE FAIL: push into a full read queue)
	grep -m 1 'LIST QUEUE FAIL: push' $(CHECK_DIR)/list_queue_bad/run.log

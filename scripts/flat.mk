# ============================================================================
# flat.mk
# Flat timing and clock arrivals across both levels
# ============================================================================

ifndef PNR
$(error PNR names no layout tool; include tools/tools.mk first)
endif

FLAT_DIR     := build/flat
FLAT_TIMEOUT ?= 1200
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF

# Final netlists and parasitics of both levels, as the whole sign-off runs
# leave them. Another run folder can be named by FLAT_INPUTS, or each file
# and folder on its own.
FLAT_INPUTS          ?= build/signoff
FLAT_TOP_NETLIST     ?= $(FLAT_INPUTS)/neverset_bin/layout/final.v
FLAT_BANK_NETLIST    ?= $(FLAT_INPUTS)/bin_bank/layout/final.v
FLAT_TOP_PARASITICS  ?= $(FLAT_INPUTS)/neverset_bin/parasitics
FLAT_BANK_PARASITICS ?= $(FLAT_INPUTS)/bin_bank/parasitics
FLAT_PENDING         ?= signoff/pending

# ----------------------------------------------------------------------------
# Sessions and verdicts
# ----------------------------------------------------------------------------

# One session: $(1) check, $(2) mode, $(3) corner, $(4) constraints,
# $(5) report folder, $(6) bank netlist, $(7) pending list
flat_session = env FLAT_CHECK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) \
                 FLAT_REPORTS=$(5) FLAT_PENDING=$(7) \
                 FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(6) \
                 FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
                 FLAT_BANK_PARASITICS=$(FLAT_BANK_PARASITICS) \
                 $(PNR) scripts/flat_timing.tcl

# A session passes on exit 0 with its FLAT PASS line. A crash, a time-out or
# a missing line fails, and the sessions after it still run. $(1) log,
# $(2) session
flat_run = echo "==== $(notdir $(basename $(1)))"; \
           timeout $(FLAT_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; \
           grep -E '^(figure|PASS|FAIL|NOTE)' $(1); \
           if [ $$status -eq 0 ] && grep -qx 'FLAT PASS' $(1); then \
             passed=$$((passed + 1)); \
           else \
             tail -n 3 $(1); echo "FAIL: exit $$status, log $(1)"; failed=$$((failed + 1)); \
           fi;

# A broken input passes only when the session exits with 1 and reports the
# named FAIL line. $(1) log, $(2) session, $(3) line
flat_reject = timeout $(FLAT_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; \
              grep -E '^(FAIL|FLAT)' $(1); \
              if [ $$status -ne 1 ] || ! grep -q '^FAIL $(3):' $(1); then \
                tail -n 3 $(1); echo "FAIL: the check did not reject the broken input (exit $$status)"; exit 1; \
              fi; \
              echo "PASS: the check rejected the broken input"

# ----------------------------------------------------------------------------
# Flat timing and clock arrivals
# ----------------------------------------------------------------------------

# Runs of one mode and corner, and of one corner
flat_timing_run = $(call flat_run,$(FLAT_DIR)/timing/$(1)_$(2).log,$(call flat_session,timing,$(1),$(2),constraints/neverset_bin_$(1).sdc,$(FLAT_DIR)/timing,$(FLAT_BANK_NETLIST),$(FLAT_PENDING)))
flat_clock_run  = $(call flat_run,$(FLAT_DIR)/clocks/clocks_$(1).log,$(call flat_session,clocks,func,$(1),constraints/neverset_bin_func.sdc,$(FLAT_DIR)/clocks,$(FLAT_BANK_NETLIST),$(FLAT_PENDING)))

.PHONY: flat-timing clock-check

flat-timing: scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)/timing
	@passed=0; failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing_run,$(mode),$(corner)))) \
	echo "flat-timing: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock arrivals do not depend on the mode, and are taken in the functional one.
clock-check: scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)/clocks
	@passed=0; failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_clock_run,$(corner))) \
	echo "clock-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

.PHONY: flat-bad flat-bad-timing flat-bad-clocks
flat-bad: flat-bad-timing flat-bad-clocks

FLAT_BAD_DIR  := $(FLAT_DIR)/bad
FLAT_BAD_SDC  := $(FLAT_BAD_DIR)/timing/neverset_bin_func.sdc
FLAT_BAD_BANK := $(FLAT_BAD_DIR)/clocks/bin_bank.v

# An empty pending list is read, so that no row can excuse the miss.
flat_bad_timing_run = $(call flat_reject,$(FLAT_BAD_DIR)/timing/func_SS.log,$(call flat_session,timing,func,SS,$(FLAT_BAD_SDC),$(FLAT_BAD_DIR)/timing,$(FLAT_BANK_NETLIST),/dev/null),flat_setup_func_SS)
flat_bad_clock_run  = $(call flat_reject,$(FLAT_BAD_DIR)/clocks/clocks_SS.log,$(call flat_session,clocks,func,SS,constraints/neverset_bin_func.sdc,$(FLAT_BAD_DIR)/clocks,$(FLAT_BAD_BANK),/dev/null),clock_skew_bank_SS)

# Functional constraints with the core clock cut to 700 ps
flat-bad-timing: scripts/flat_timing.tcl tests/cases/flat_bad/short_period.tcl
	mkdir -p $(FLAT_BAD_DIR)/timing
	tclsh tests/cases/flat_bad/short_period.tcl constraints/neverset_bin_func.sdc $(FLAT_BAD_SDC) 700
	@$(flat_bad_timing_run)

# Bank netlist whose even-numbered leaf clock buffers are the weakest size
flat-bad-clocks: scripts/flat_timing.tcl tests/cases/flat_bad/weak_clock_leaves.tcl
	mkdir -p $(FLAT_BAD_DIR)/clocks
	tclsh tests/cases/flat_bad/weak_clock_leaves.tcl $(FLAT_BANK_NETLIST) $(FLAT_BAD_BANK)
	@$(flat_bad_clock_run)

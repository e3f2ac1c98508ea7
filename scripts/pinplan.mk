# ============================================================================
# pinplan.mk
# Pin plan of both levels from the routed layouts
# ============================================================================

ifndef PNR
$(error PNR names no layout tool; include tools/tools.mk first)
endif

PNR_DIR       ?= build/pnr
VIEWS_DIR     ?= build/views
PIN_PLAN_DIR  ?= build/pinplan
PIN_PLAN_OUT  ?= doc/pin_plan.rst
PIN_PLAN_PNR_bin_bank     ?= $(PNR_DIR)/bin_bank
PIN_PLAN_PNR_neverset_bin ?= $(PNR_DIR)/neverset_bin
PIN_PLAN_DEFS := $(PIN_PLAN_PNR_bin_bank)/6_final.def $(PIN_PLAN_PNR_neverset_bin)/6_final.def

# The routed DEFs are taken as they stand, so that the plan never starts a
# layout run. Each mode's constraints need a session of their own, because
# a second set read into one session adds to the first.
.PHONY: pin-plan
pin-plan:
	@for def in $(PIN_PLAN_DEFS); do \
	  test -f $$def || { echo "FAIL: no routed DEF $$def"; exit 1; }; \
	done
	@mkdir -p $(PIN_PLAN_DIR)
	@for level in bin_bank neverset_bin; do \
	  for mode in func shift; do \
	    LEVEL=$$level PIN_MODE=$$mode PIN_SURVEY=$$(case $$level in bin_bank) echo $(PIN_PLAN_PNR_bin_bank);; *) echo $(PIN_PLAN_PNR_neverset_bin);; esac)/6_final.def \
	    PIN_PLAN_DIR=$(PIN_PLAN_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	      $(PNR) scripts/pin_plan.tcl > $(PIN_PLAN_DIR)/$$level.$$mode.log 2>&1 || \
	      { tail -20 $(PIN_PLAN_DIR)/$$level.$$mode.log; echo "FAIL: survey of $$level in $$mode"; exit 1; }; \
	  done; \
	done
	tclsh scripts/pin_plan.tcl $(PIN_PLAN_DIR) $(PIN_PLAN_OUT)

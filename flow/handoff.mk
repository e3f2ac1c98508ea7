# ============================================================================
# handoff.mk
# Hand-off views of both levels from the routed databases
# ============================================================================

ifndef PNR
$(error PNR names no layout tool; include tools/tools.mk first)
endif

HANDOFF_DIR          := build/handoff
HANDOFF_WORK         := $(HANDOFF_DIR)/work
HANDOFF_LOGS         := $(HANDOFF_DIR)/logs
HANDOFF_LEVELS       := bin_bank neverset_bin
HANDOFF_CORNERS      := SS TT FF
HANDOFF_SPEF_CORNERS := SS FF
HANDOFF_MODES        := func shift

# Final database of each level
HANDOFF_PNR_bin_bank     ?= $(PNR_DIR)/bin_bank
HANDOFF_PNR_neverset_bin ?= $(PNR_DIR)/neverset_bin

$(eval $(call stamp_rule,handoff,$(sort $(wildcard flow/handoff/*.tcl)) \
  flow/neverset_bin/abstract.tcl $(sort $(wildcard constraints/*))))
HANDOFF_STAMP := $(STAMP_DIR)/handoff.sha

# Parasitics of a corner. TT has no extraction of its own and takes the slow
# one, because the kit has a single set of extraction rules.
handoff_spef = $(HANDOFF_DIR)/$(1)/$(1)_$(if $(filter $(2),$(HANDOFF_SPEF_CORNERS)),$(2),$(firstword $(HANDOFF_SPEF_CORNERS))).spef
handoff_spef_map = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call handoff_spef,$(1),$(corner)))
handoff_spef_files = $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)

# Layout session of a level, reading the routed database: $(1) level,
# $(2) script, $(3) corners, $(4) more environment, $(5) log name
handoff_run = mkdir -p $(HANDOFF_LOGS) && \
              $(call flow_env,$(1),$(3)) PNR_OUT=$(HANDOFF_PNR_$(1)) $(4) $(PNR) $(2) > $(HANDOFF_LOGS)/$(1)_$(5).log 2>&1 || \
              (tail -40 $(HANDOFF_LOGS)/$(1)_$(5).log; exit 1)

# Environment of the sessions: $(1) level, then the committed SDC and the
# reference file, or the mode, the committed SDC and the hand-off SDC
netlist_env   = HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_SPEF_CORNERS="$(HANDOFF_SPEF_CORNERS)"
reference_env = HANDOFF_SDC=$(2) HANDOFF_REFERENCE=$(3) HANDOFF_SPEF=$(call handoff_spef,$(1),SS)
sdc_env       = HANDOFF_MODE=$(2) HANDOFF_SDC=$(3) HANDOFF_SDC_OUT=$(4) HANDOFF_SPEF="$(call handoff_spef_map,$(1))" \
                HANDOFF_REFERENCE=$(HANDOFF_WORK)/$(1)_$(2).reference
abstract_env  = HANDOFF_OUT=$(TOP_WORK) HANDOFF_SPEF=$(call handoff_spef,neverset_bin,$(1))

# Every file of a level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),\
                  .gds .def .lef .v _physical.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                  $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

.PHONY: handoff-views handoff-check handoff-check-bad
handoff-views: $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Layout, netlists, parasitics and constraints of both levels
# ----------------------------------------------------------------------------

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_PNR_$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).def: $(HANDOFF_PNR_$(1))/6_final.def
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v $(call handoff_spef_files,$(1)) &: \
    $(HANDOFF_PNR_$(1))/6_final.odb $(HANDOFF_STAMP)
	$$(call handoff_run,$(1),flow/handoff/netlist.tcl,SS,$$(call netlist_env,$(1)),netlist)

# The reference registers of the port budgets are picked in a session of
# the slow corner alone, as sign-off picks them there. The constraints are
# then written in a session of all three corners, which gives their
# arrivals.
$(HANDOFF_WORK)/$(1)_%.reference: constraints/$(1)_%.sdc $(HANDOFF_PNR_$(1))/6_final.odb \
    $(call handoff_spef,$(1),SS) $(HANDOFF_STAMP)
	$$(call handoff_run,$(1),flow/handoff/reference.tcl,SS,$$(call reference_env,$(1),$$<,$$@),reference_$$*)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $(HANDOFF_WORK)/$(1)_%.reference \
    $(HANDOFF_PNR_$(1))/6_final.odb $(call handoff_spef_files,$(1)) $(HANDOFF_STAMP)
	$$(call handoff_run,$(1),flow/handoff/sdc.tcl,$(HANDOFF_CORNERS),$$(call sdc_env,$(1),$$*,$$<,$$@),sdc_$$*)

handoff-check-$(1): $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) $(HANDOFF_DIR)/$(1)/$(1).v \
    $(if $(filter neverset_bin,$(1)),$(HANDOFF_DIR)/bin_bank/bin_bank_SS.lib)
	@$$(call handoff_check,$(1),$(foreach mode,$(HANDOFF_MODES),$(mode) $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc),$(HANDOFF_LOGS)/check_$(1).log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)_$(mode).reference))

# ----------------------------------------------------------------------------
# Partition abstract and timing views
# ----------------------------------------------------------------------------

# The flow's own views, which the top was built with. Each Liberty file gets
# the note that its figures are estimates.
$(HANDOFF_DIR)/bin_bank/bin_bank.lef: $(VIEWS_DIR)/bin_bank.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bin_bank/bin_bank_%.lib: $(VIEWS_DIR)/bin_bank_%.lib $(HANDOFF_STAMP)
	tclsh flow/handoff/liberty_note.tcl $< $@

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------

# Each corner's view comes from a session that has only that corner loaded.
# The slow session also writes the LEF.
TOP_WORK := $(HANDOFF_WORK)/neverset_bin

$(TOP_WORK)/neverset_bin.lef $(TOP_WORK)/neverset_bin_SS.lib &: \
    $(HANDOFF_PNR_neverset_bin)/6_final.odb $(call handoff_spef,neverset_bin,SS) $(BANK_VIEWS) $(HANDOFF_STAMP)
	$(call handoff_run,neverset_bin,flow/neverset_bin/abstract.tcl,SS,$(call abstract_env,SS),abstract_SS)

$(TOP_WORK)/neverset_bin_TT.lib $(TOP_WORK)/neverset_bin_FF.lib: $(TOP_WORK)/neverset_bin_%.lib: \
    $(HANDOFF_PNR_neverset_bin)/6_final.odb $(HANDOFF_DIR)/neverset_bin/neverset_bin_SS.spef \
    $(HANDOFF_DIR)/neverset_bin/neverset_bin_FF.spef $(BANK_VIEWS) $(HANDOFF_STAMP)
	$(call handoff_run,neverset_bin,flow/neverset_bin/abstract.tcl,$*,$(call abstract_env,$*),abstract_$*)

$(HANDOFF_DIR)/neverset_bin/neverset_bin.lef: $(TOP_WORK)/neverset_bin.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/neverset_bin/neverset_bin_%.lib: $(TOP_WORK)/neverset_bin_%.lib
	tclsh flow/handoff/liberty_note.tcl $< $@

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# The hand-off SDCs of a level are read in a plain timer with the level's
# netlist and slow libraries, the top with the partition's hand-off view, one
# mode after the other. $(1) level, $(2) modes and constraints, $(3) log
handoff_sta = mkdir -p $(HANDOFF_LOGS) && \
              LEVEL=$(1) VIEWS_DIR=$(HANDOFF_DIR)/bin_bank CHECK_CORNER=SS \
              CHECK_WORK=$(HANDOFF_WORK)/$(basename $(notdir $(3))) \
              CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_SDCS="$(2)" \
              $(STA) flow/handoff/check_sdc.tcl > $(3) 2>&1

# A check passes on exit 0 with every item passed.
handoff_check = $(call handoff_sta,$(1),$(2),$(3)); status=$$?; \
                grep -E '^(PASS|FAIL) ' $(3); \
                if [ $$status -ne 0 ] || ! grep -qx '[0-9]* passed, 0 failed' $(3); then \
                  tail -n 3 $(3); echo "FAIL: constraints of $(1), exit $$status, log $(3)"; exit 1; \
                fi; \
                echo "PASS: the constraints of $(1) read alone"

HANDOFF_CHECKS := $(addprefix handoff-check-,$(HANDOFF_LEVELS))
.PHONY: $(HANDOFF_CHECKS)
handoff-check: $(HANDOFF_CHECKS)

# The check must reject constraints that source the sign-off helper, name a
# missing port and leave outputs without a budget. Its report goes to a log,
# so that its failures are not read as the project's.
HANDOFF_BAD_SDC := tests/cases/handoff_sdc_bad/bin_bank_func.sdc
HANDOFF_BAD_LOG := $(HANDOFF_LOGS)/check_bad.log

handoff-check-bad: $(HANDOFF_DIR)/bin_bank/bin_bank.v
	@log=$(HANDOFF_BAD_LOG); \
	if $(call handoff_sta,bin_bank,func $(HANDOFF_BAD_SDC),$(HANDOFF_BAD_LOG)); then \
	  echo "FAIL: check_sdc passed the bad constraints"; exit 1; \
	fi; \
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log || \
	  (tail -n 20 $$log; echo "FAIL: check_sdc did not run"; exit 1); \
	echo "PASS: check_sdc rejects the bad constraints in $$(grep -c '^FAIL ' $$log) items:" \
	  $$(grep '^FAIL ' $$log | awk '{print $$2}')

# ============================================================================
# targets.mk
# Outline, channel, threshold and size targets
# ============================================================================

ifndef PNR
$(error PNR names no layout tool; include tools/tools.mk first)
endif

PNR_DIR         ?= build/pnr
VIEWS_DIR       ?= build/views
TARGETS_DIR     := build/targets
TARGETS_BAD     := tests/cases/targets_bad
TARGETS_PENDING ?= signoff/pending
TARGETS_TIMEOUT ?= 600
TARGET_CHECKS   := utilization aspect channels slvt cells

# The final databases are taken as they stand, so that a check never starts
# a layout run.
TARGET_DB_bin_bank     ?= $(PNR_DIR)/bin_bank/6_final.odb
TARGET_DB_neverset_bin ?= $(PNR_DIR)/neverset_bin/6_final.odb

# Figures of one database: $(1) database, $(2) figures file
target_survey = test -f $(1) || { echo "FAIL: no final database $(1)"; exit 1; }; \
                mkdir -p $(dir $(2)); rm -f $(2); \
                TARGETS_SURVEY=$(1) TARGETS_OUT=$(2) VIEWS_DIR=$(VIEWS_DIR) \
                timeout $(TARGETS_TIMEOUT) $(PNR) scripts/targets.tcl > $(2:.figures=.log) 2>&1 || \
                { tail -n 20 $(2:.figures=.log); echo "FAIL: survey of $(1), log $(2:.figures=.log)"; exit 1; }

TARGET_FIGURES := $(TARGETS_DIR)/bin_bank.figures $(TARGETS_DIR)/neverset_bin.figures

# ----------------------------------------------------------------------------
# Targets of the final layout
# ----------------------------------------------------------------------------

.PHONY: targets targets-force $(addprefix targets-,$(TARGET_CHECKS))
targets-force:

$(TARGETS_DIR)/%.figures: targets-force
	@$(call target_survey,$(TARGET_DB_$*),$@)

# Every check runs, and the goal fails if any of them fails.
targets: $(TARGET_FIGURES)
	@status=0; \
	for check in $(TARGET_CHECKS); do \
	  tclsh scripts/targets.tcl $$check $(TARGET_FIGURES) $(TARGETS_PENDING) || status=1; \
	done; \
	exit $$status

$(addprefix targets-,$(TARGET_CHECKS)): targets-%: $(TARGET_FIGURES)
	@tclsh scripts/targets.tcl $* $(TARGET_FIGURES) $(TARGETS_PENDING)

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

# Each check must report a miss of its own on a broken copy of one level,
# judged with the other level as it stands and without the pending list, so
# that a listed miss cannot pass it. A survey that breaks does not count.
BAD_LEVEL_utilization := bin_bank
BAD_LEVEL_aspect      := neverset_bin
BAD_LEVEL_channels    := neverset_bin
BAD_LEVEL_slvt        := bin_bank
BAD_LEVEL_cells       := bin_bank

BAD_MAKER_utilization := widen_bank
BAD_MAKER_aspect      := stretch_die
BAD_MAKER_channels    := move_bank
BAD_MAKER_slvt        := swap_slvt
BAD_MAKER_cells       := drop_cells

bad_figures = $(if $(filter $(1),$(BAD_LEVEL_$(2))),$(TARGETS_DIR)/bad/$(2)/$(1).figures,$(TARGETS_DIR)/$(1).figures)

.PHONY: targets-bad $(addprefix targets-bad-,$(TARGET_CHECKS))
targets-bad: $(addprefix targets-bad-,$(TARGET_CHECKS))

$(addprefix targets-bad-,$(TARGET_CHECKS)): targets-bad-%: $(TARGET_FIGURES)
	@set -e; \
	work=$(TARGETS_DIR)/bad/$*; \
	level=$(BAD_LEVEL_$*); \
	rm -rf $$work; \
	mkdir -p $$work; \
	TARGETS_BAD_IN=$(TARGET_DB_$(BAD_LEVEL_$*)) TARGETS_BAD_OUT=$$work/$$level.odb \
	  $(PNR) $(TARGETS_BAD)/$(BAD_MAKER_$*).tcl > $$work/maker.log 2>&1 || \
	  { tail -n 20 $$work/maker.log; echo "FAIL: $(BAD_MAKER_$*) made no broken copy"; exit 1; }; \
	grep '^$(BAD_MAKER_$*):' $$work/maker.log
	@$(call target_survey,$(TARGETS_DIR)/bad/$*/$(BAD_LEVEL_$*).odb,$(TARGETS_DIR)/bad/$*/$(BAD_LEVEL_$*).figures)
	@work=$(TARGETS_DIR)/bad/$*; \
	tclsh scripts/targets.tcl $* $(call bad_figures,bin_bank,$*) $(call bad_figures,neverset_bin,$*) \
	  > $$work/judge.log 2>&1; status=$$?; \
	grep -E '^(FAIL|TARGETS)' $$work/judge.log; \
	if [ $$status -ne 1 ] || ! grep -q '^TARGETS FAIL $*$$' $$work/judge.log || \
	   grep -q 'cannot be judged' $$work/judge.log || ! grep -q '^FAIL target_' $$work/judge.log; then \
	  cat $$work/judge.log; echo "FAIL: the $* check did not reject the broken input (exit $$status)"; exit 1; \
	fi; \
	rm -f $$work/$(BAD_LEVEL_$*).odb; \
	echo "PASS: the $* check rejected the broken input"

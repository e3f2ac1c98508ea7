# ============================================================================
# Makefile
# Build, checks and hand-off of Neverset-BIN
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the content of its files changes, so a new
# checkout over an old build/ redoes just the stages whose inputs changed.
STAMP_DIR := build/stamps
stamp      = $(STAMP_DIR)/$(1).sha

define stamp_rule
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/targets.mk
include scripts/flat.mk
include scripts/pinplan.mk

LEVELS       := bin_bank neverset_bin
SIGNOFF      := signoff
SIGNOFF_JOBS ?= 4

.PHONY: all ci lock bench mutants early slack-gate signoff model handoff picture clean

all: final views pictures

# ----------------------------------------------------------------------------
# Function: bench and mutants at both levels
# ----------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/neverset_bin.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_bench/neverset_bin
	$(SIGNOFF) run signoff/bin_bank.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_bench/bin_bank

# Coverage is judged from RTL freeze on.
mutants:
	$(SIGNOFF) run signoff/neverset_bin.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_mutants/neverset_bin
	$(SIGNOFF) run signoff/bin_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_mutants/bin_bank

# ----------------------------------------------------------------------------
# Constraints and taps on the placed databases
# ----------------------------------------------------------------------------

early: place
	$(SIGNOFF) run signoff/bin_bank.toml --early $(PNR_DIR)/bin_bank/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff_early/bin_bank
	$(SIGNOFF) run signoff/neverset_bin.toml --early $(PNR_DIR)/neverset_bin/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff_early/neverset_bin

# Negative layout slack and router violations fail unless signoff/pending
# lists them
slack-gate:
	tclsh scripts/slack_gate.tcl signoff/pending slack \
	  bin_bank $(PNR_DIR)/bin_bank/logs/3_place.log \
	  neverset_bin $(PNR_DIR)/neverset_bin/logs/3_place.log \
	  bin_bank $(PNR_DIR)/bin_bank/logs/6_final.log \
	  neverset_bin $(PNR_DIR)/neverset_bin/logs/6_final.log
	tclsh scripts/slack_gate.tcl signoff/pending drc \
	  bin_bank $(PNR_DIR)/bin_bank/logs/5_route.log \
	  neverset_bin $(PNR_DIR)/neverset_bin/logs/5_route.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Steps run in this order, each in its own make, so that a step sees the
# files that the steps before it wrote.
CI_STEPS := lock mutants synth final views check-floorplan targets targets-bad \
            slack-gate early layout-netlists layout-equivalence xcheck scan-shift \
            stalls-scan list-queue-check checks-bad stalls-scan-bad

ci:
	@for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "0 passed, 1 failed: $$step"; exit 1; }; \
	done
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

# Equivalence of the last layout netlists with the RTL
LAYOUT_NETLISTS := $(CHECK_DIR)/bin_bank/layout.v $(CHECK_DIR)/neverset_bin/layout.v

.PHONY: layout-netlists layout-equivalence
layout-netlists: $(LAYOUT_NETLISTS)

layout-equivalence:
	$(MAKE) --no-print-directory equivalence \
	  EQUIV_NETLIST_bin_bank=$(CHECK_DIR)/bin_bank/layout.v \
	  EQUIV_NETLIST_neverset_bin=$(CHECK_DIR)/neverset_bin/layout.v

# ----------------------------------------------------------------------------
# Whole sign-off, outside CI
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: all
	$(SIGNOFF) run signoff/bin_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/neverset_bin.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory flat-timing clock-check flat-bad
	$(MAKE) --no-print-directory targets targets-bad

# The DRC deck samples the windows of a large die, so a release also runs it
# with nine other draws. Each draw writes its own folder, and every one must
# pass. The partition's draws stand while its GDS stays the same to the
# byte (DRC_LEVELS="bin_bank neverset_bin" draws both).
DRC_SEEDS  ?= 1 2 3 4 5 6 7 8 9
DRC_LEVELS ?= neverset_bin
DRC_RUNS   := $(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),build/signoff_drc/$(level)-seed$(seed).verdict))

.PHONY: drc-seeds
drc-seeds: $(DRC_RUNS)
	@cat $(DRC_RUNS)

build/signoff_drc/%.verdict: $(PNR_DIR)/bin_bank/final.gds $(PNR_DIR)/neverset_bin/final.gds
	@mkdir -p $(@D)
	level=$$(echo $* | sed 's/-seed.*//'); seed=$$(echo $* | sed 's/.*-seed//'); \
	$(SIGNOFF) run signoff/$$level.toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	  --out build/signoff_drc/$* > build/signoff_drc/$*.log 2>&1; \
	echo "$$level seed $$seed: $$(tail -1 build/signoff_drc/$*.log)" > $@.new; \
	grep -q "SIGNOFF PARTIAL" $@.new && mv $@.new $@ || { cat $@.new; exit 1; }

# The top's IR drop with its M9 straps fed only at bumps on the array that
# scripts/feed_points.py gives, as a figure for the GPU's budget. Sign-off
# holds each strap at the supply over its whole length, so this run stands
# outside sign-off and CI, and its verdict on the top's share is reported as
# it comes.
.PHONY: ir-bumps
ir-bumps: $(PNR_DIR)/neverset_bin/2_pdn.def
	@mkdir -p build/ir_bumps
	{ echo 'include = "signoff/neverset_bin.toml"'; echo; python3 scripts/feed_points.py $<; } \
	  > build/ir_bumps/neverset_bin_bumps.toml
	$(SIGNOFF) run build/ir_bumps/neverset_bin_bumps.toml --only power,ir -j $(SIGNOFF_JOBS) \
	  --out build/ir_bumps/signoff

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Hand-off views and the committed picture
# ----------------------------------------------------------------------------

handoff: handoff-views handoff-check handoff-check-bad

picture: pictures
	cp $(PNR_DIR)/neverset_bin/6_final.png doc/images/neverset_bin_final.png

clean:
	rm -rf build/*

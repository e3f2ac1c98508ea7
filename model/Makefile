# ============================================================================
# Makefile
# Model checks of the append protocol
# ============================================================================

OUT      ?= ../build/model
RUMUR    ?= rumur
CC       ?= cc
CFLAGS   ?= -O2 -mcx16
THREADS  ?= 4
LIMIT    ?= 300

MODELS   := bin_messages bin_state_pipe

# The message model ends every path in a state with no rule enabled, which
# must be the drained state. The pipeline model checks draining with an
# invariant, because it always has an idle cycle to take.
DEADLOCK_bin_messages   := stuck
DEADLOCK_bin_state_pipe := off

# ----------------------------------------------------------------------------
# Runs at other sizes
# ----------------------------------------------------------------------------

# The pipeline model runs with two draw IDs and one index value as written,
# and again with one draw ID and two index values. Both at once do not end
# within the limit.
SIZES    := bin_state_pipe_index

SIZE_bin_state_pipe_index    := bin_state_pipe DRAWS 1 INDEXES 2

# ----------------------------------------------------------------------------
# Variants with one design rule turned off
# ----------------------------------------------------------------------------

# Each must end with the error that its rule prevents.
VARIANTS := early_pop unaligned_merge \
            room_for_known_chunks late_state_write \
            no_issue_hold hold_behind_update read_beside_write \
            reads_out_of_order unmasked_places marker_before_reads \
            room_for_sent_chunks

VARIANT_early_pop              := bin_messages   MARKER_HOLD        false
EXPECT_early_pop               := chunk of the next frame before chunk_last

VARIANT_unaligned_merge        := bin_messages   MERGE_ALIGN        false
EXPECT_unaligned_merge         := chunk of the next frame before chunk_last

VARIANT_room_for_known_chunks  := bin_state_pipe ROOM_FOR_READ      false
EXPECT_room_for_known_chunks   := chunk queue overflow

VARIANT_late_state_write       := bin_state_pipe LATE_WRITE         true
EXPECT_late_state_write        := stale tile state read

# Without the hold a read can both overflow the read queue and wait until
# its half is written again. Four read queue places leave only the second,
# because the chunk queue room allows at most three reads in flight.
VARIANT_no_issue_hold          := bin_state_pipe ISSUE_HOLD         false READ_DEPTH 4
EXPECT_no_issue_hold           := entry written into a half whose read waits

VARIANT_hold_behind_update     := bin_state_pipe HOLD_BEHIND_UPDATE false READ_DEPTH 4
EXPECT_hold_behind_update      := entry written into a half whose read waits

VARIANT_read_beside_write      := bin_state_pipe READ_AFTER_WRITE   false
EXPECT_read_beside_write       := list SRAM takes two operations in one cycle

VARIANT_reads_out_of_order     := bin_state_pipe READ_ORDER         false
EXPECT_reads_out_of_order      := chunk out of order

VARIANT_unmasked_places        := bin_state_pipe MASK_UNUSED        false
EXPECT_unmasked_places         := read of undefined value in t.list_ram

VARIANT_marker_before_reads    := bin_state_pipe MARKER_AFTER_READS false
EXPECT_marker_before_reads     := marker before a chunk of its frame

VARIANT_room_for_sent_chunks   := bin_state_pipe ROOM_FOR_WAITING   false
EXPECT_room_for_sent_chunks    := chunk queue overflow

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all models sizes variants clean
.SECONDEXPANSION:

all: models sizes variants

models: $(MODELS:%=$(OUT)/%.pass)

sizes: $(SIZES:%=$(OUT)/%.pass)

variants: $(VARIANTS:%=$(OUT)/%.fail)

# Copy a model with some constants set: model, then name and value pairs.
define derive
	mkdir -p $(OUT)
	set -- $(1); cp $$1.m $(OUT)/$(2).m; shift; \
	while [ $$# -gt 1 ]; do \
	  sed -i -E "s/^(  $$1 +: *)[A-Za-z0-9]+;/\1$$2;/" $(OUT)/$(2).m; \
	  grep -Eq "^  $$1 +: *$$2;" $(OUT)/$(2).m || exit 1; \
	  shift 2; \
	done
endef

$(OUT)/%.pass: %.m Makefile
	mkdir -p $(OUT)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $(OUT)/$*.c $<
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1
	grep -q "No error found" $(OUT)/$*.log
	echo "$* passed:$$(grep -h 'states,' $(OUT)/$*.log | tail -1 | tr -s ' \t' ' ')" | tee $@

$(SIZES:%=$(OUT)/%.pass): $(OUT)/%.pass: $$(firstword $$(SIZE_$$*)).m Makefile
	$(call derive,$(SIZE_$*),$*)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$(firstword $(SIZE_$*))) --output $(OUT)/$*.c $(OUT)/$*.m
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1
	grep -q "No error found" $(OUT)/$*.log
	echo "$* passed:$$(grep -h 'states,' $(OUT)/$*.log | tail -1 | tr -s ' \t' ' ')" | tee $@

$(OUT)/%.fail: $$(firstword $$(VARIANT_$$*)).m Makefile
	$(call derive,$(VARIANT_$*),$*)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$(firstword $(VARIANT_$*))) --output $(OUT)/$*.c $(OUT)/$*.m
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	! timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1
	grep -q "$(EXPECT_$*)" $(OUT)/$*.log
	echo "$* failed as expected: $(EXPECT_$*)" | tee $@

clean:
	rm -f $(foreach name,$(MODELS) $(SIZES) $(VARIANTS),$(OUT)/$(name) $(OUT)/$(name).c $(OUT)/$(name).log \
	      $(OUT)/$(name).pass $(OUT)/$(name).fail) $(SIZES:%=$(OUT)/%.m) $(VARIANTS:%=$(OUT)/%.m)

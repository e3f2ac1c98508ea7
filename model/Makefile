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

# The pipeline model runs with two rows, one draw ID and one index value as
# written. Two rows never hold three reads, so two runs with three rows
# reach a full read queue, one with the other table at two FIFO places and
# one with the chunk port alone at three. The rate runs have no
# back-pressure. Larger sizes do not end within the limit.
SIZES    := bin_state_pipe_draws bin_state_pipe_index \
            bin_state_pipe_rows bin_state_pipe_stall \
            bin_state_pipe_rate bin_state_pipe_rate_rows

SIZE_bin_state_pipe_draws     := bin_state_pipe ROWS 1 DRAWS 2
SIZE_bin_state_pipe_index     := bin_state_pipe ROWS 1 INDEXES 2
SIZE_bin_state_pipe_rows      := bin_state_pipe ROWS 3 MAX_COUNT 1 FIFO_DEPTH 2
SIZE_bin_state_pipe_stall     := bin_state_pipe ROWS 3 MAX_COUNT 1 OTHER_READS false
SIZE_bin_state_pipe_rate      := bin_state_pipe DRAWS 2 BACK_PRESSURE false
SIZE_bin_state_pipe_rate_rows := bin_state_pipe ROWS 3 BACK_PRESSURE false

# ----------------------------------------------------------------------------
# Variants with one design rule turned off
# ----------------------------------------------------------------------------

# Each must end with the error that its rule prevents.
VARIANTS := early_pop unaligned_merge \
            late_state_write no_forwarding no_held_register \
            write_bus_per_sram read_beside_held no_issue_hold \
            read_queue_two no_room_rule two_reads_per_cycle \
            alternating_turn unmasked_places marker_before_reads \
            reads_out_of_order chunk_queue_two

VARIANT_early_pop           := bin_messages   MARKER_HOLD        false
EXPECT_early_pop            := chunk of the next frame before chunk_last

VARIANT_unaligned_merge     := bin_messages   MERGE_ALIGN        false
EXPECT_unaligned_merge      := chunk of the next frame before chunk_last

VARIANT_late_state_write    := bin_state_pipe LATE_WRITE         true
EXPECT_late_state_write     := stale tile state read

VARIANT_no_forwarding       := bin_state_pipe FORWARD            false
EXPECT_no_forwarding        := stale list word read

VARIANT_no_held_register    := bin_state_pipe HELD_REGISTER      false
EXPECT_no_held_register     := list SRAM takes two operations in one cycle

VARIANT_write_bus_per_sram  := bin_state_pipe SHARED_WRITE_BUS   false \
                               MAX_COUNT 1
EXPECT_write_bus_per_sram   := list write bus takes two entries in one cycle

# It takes four closing appends in a row over three rows, so it runs at the
# size of the stall run.
VARIANT_read_beside_held    := bin_state_pipe HELD_HALF_ONLY     false \
                               ROWS 3 MAX_COUNT 1 OTHER_READS false
EXPECT_read_beside_held     := held write register overflow

VARIANT_no_issue_hold       := bin_state_pipe ISSUE_HOLD         false
EXPECT_no_issue_hold        := entry written into a half whose read waits

VARIANT_read_queue_two      := bin_state_pipe READ_DEPTH         2 \
                               ROWS 3 MAX_COUNT 1 FIFO_DEPTH 2
EXPECT_read_queue_two       := read queue overflow

VARIANT_no_room_rule        := bin_state_pipe ROOM_RULE          false
EXPECT_no_room_rule         := chunk queue overflow

VARIANT_two_reads_per_cycle := bin_state_pipe ONE_READ           false
EXPECT_two_reads_per_cycle  := bank makes two half reads in one cycle

VARIANT_alternating_turn    := bin_state_pipe LAST_READER_FIRST  false
EXPECT_alternating_turn     := half read against the turn

VARIANT_unmasked_places     := bin_state_pipe MASK_UNUSED        false
EXPECT_unmasked_places      := stale list word read

VARIANT_marker_before_reads := bin_state_pipe MARKER_AFTER_READS false
EXPECT_marker_before_reads  := marker before a chunk of its frame

VARIANT_reads_out_of_order  := bin_state_pipe READ_ORDER         false
EXPECT_reads_out_of_order   := chunk out of order

# Two places serve one chunk per cycle only for two reads in a row.
VARIANT_chunk_queue_two     := bin_state_pipe QUEUE_DEPTH        2 \
                               ROWS 3 BACK_PRESSURE false
EXPECT_chunk_queue_two      := issue held without back-pressure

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
	echo "$* failed as expected: $(EXPECT_$*):$$(grep -h 'states,' $(OUT)/$*.log | tail -1 | tr -s ' \t' ' ')" | tee $@

clean:
	rm -f $(foreach name,$(MODELS) $(SIZES) $(VARIANTS),$(OUT)/$(name) $(OUT)/$(name).c $(OUT)/$(name).log \
	      $(OUT)/$(name).pass $(OUT)/$(name).fail) $(SIZES:%=$(OUT)/%.m) $(VARIANTS:%=$(OUT)/%.m)

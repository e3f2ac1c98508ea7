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
# Variants with one design rule turned off
# ----------------------------------------------------------------------------

# Each must end with the error that its rule prevents.
VARIANTS := early_pop unaligned_merge sweep_without_forward \
            room_for_known_chunks late_state_write

VARIANT_early_pop              := bin_messages   MARKER_HOLD   false
EXPECT_early_pop               := chunk of the next frame before chunk_last

VARIANT_unaligned_merge        := bin_messages   MERGE_ALIGN   false
EXPECT_unaligned_merge         := chunk of the next frame before chunk_last

VARIANT_sweep_without_forward  := bin_state_pipe SWEEP_FORWARD false
EXPECT_sweep_without_forward   := stale tile state read

VARIANT_room_for_known_chunks  := bin_state_pipe ROOM_FOR_READ false
EXPECT_room_for_known_chunks   := chunk queue overflow

VARIANT_late_state_write       := bin_state_pipe LATE_WRITE    true
EXPECT_late_state_write        := stale tile state read

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all models variants clean
.SECONDEXPANSION:

all: models variants

models: $(MODELS:%=$(OUT)/%.pass)

variants: $(VARIANTS:%=$(OUT)/%.fail)

$(OUT)/%.pass: %.m Makefile
	mkdir -p $(OUT)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $(OUT)/$*.c $<
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1
	grep -q "No error found" $(OUT)/$*.log
	echo "$* passed:$$(grep -h 'states,' $(OUT)/$*.log | tail -1 | tr -s ' \t' ' ')" | tee $@

$(OUT)/%.fail: $$(firstword $$(VARIANT_$$*)).m Makefile
	mkdir -p $(OUT)
	set -- $(VARIANT_$*); \
	sed -E "s/^(  $$2 +: *)[a-z]+;/\1$$3;/" $$1.m > $(OUT)/$*.m; \
	grep -Eq "^  $$2 +: *$$3;" $(OUT)/$*.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$(firstword $(VARIANT_$*))) --output $(OUT)/$*.c $(OUT)/$*.m
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	! timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1
	grep -q "$(EXPECT_$*)" $(OUT)/$*.log
	echo "$* failed as expected: $(EXPECT_$*)" | tee $@

clean:
	rm -f $(foreach name,$(MODELS) $(VARIANTS),$(OUT)/$(name) $(OUT)/$(name).c $(OUT)/$(name).log \
	      $(OUT)/$(name).pass $(OUT)/$(name).fail) $(VARIANTS:%=$(OUT)/%.m)

HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(HERE)../build/model)

RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16
THREADS := 4

sga_ordering_FLAGS := --deadlock-detection stuck
sga_merge_FLAGS := --deadlock-detection stuttering

# faulty variants: model, edit of the switches, and the error that each must report
two_cycle_enqueue_MODEL := sga_ordering
two_cycle_enqueue_EDIT := -e 's/^  TWO_CYCLE_ENQUEUE: false;/  TWO_CYCLE_ENQUEUE: true;/'
two_cycle_enqueue_ERROR := window sees a write queued between its two halves in part

grant_past_waiting_MODEL := sga_ordering
grant_past_waiting_EDIT := -e 's/^  GRANT_PAST_WAITING: false;/  GRANT_PAST_WAITING: true;/' -e 's/^  READ_SHAPES: 4;/  READ_SHAPES: 1;/'
grant_past_waiting_ERROR := window sees a DMA cell write in part

read_past_write_MODEL := sga_ordering
read_past_write_EDIT := -e 's/^  READ_PAST_WRITE: false;/  READ_PAST_WRITE: true;/'
read_past_write_ERROR := commands of one cluster take effect out of issue order

dma_by_beat_MODEL := sga_ordering
dma_by_beat_EDIT := -e 's/^  DMA_BY_BEAT: false;/  DMA_BY_BEAT: true;/'
dma_by_beat_ERROR := window queued between the beats of a DMA cell write

stall_off_MODEL := sga_merge
stall_off_EDIT := -e 's/^  STALL_OFF: false;/  STALL_OFF: true;/'
stall_off_ERROR := two accesses to one bank at one edge

forward_by_row_MODEL := sga_merge
forward_by_row_EDIT := -e 's/^  FORWARD_BY_ROW: false;/  FORWARD_BY_ROW: true;/'
forward_by_row_ERROR := memory equals the queue-order reference when idle

VARIANTS := two_cycle_enqueue grant_past_waiting read_past_write dma_by_beat stall_off forward_by_row

.PHONY: all clean sga_ordering sga_merge counterexamples $(VARIANTS)
.SECONDEXPANSION:
.SECONDARY:

all: sga_ordering sga_merge

sga_ordering sga_merge: %: $(BUILD)/%.log

counterexamples: $(VARIANTS)

$(VARIANTS): %: $(BUILD)/%.log

$(BUILD):
	mkdir -p $@

# checked models
$(BUILD)/sga_%.c: $(HERE)sga_%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $(sga_$*_FLAGS) --output $@ $<

$(BUILD)/sga_%: $(BUILD)/sga_%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/sga_%.log: $(BUILD)/sga_%
	$< > $@.run 2>&1 || true
	grep -q "No error found" $@.run || { tail -40 $@.run; exit 1; }
	mv $@.run $@
	grep -A2 "State Space Explored" $@

# faulty variants must fail with their own error
$(BUILD)/%.m: $(HERE)$$($$*_MODEL).m | $(BUILD)
	sed $($*_EDIT) $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $($($*_MODEL)_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	$< > $@.run 2>&1 || true
	grep -q "$($*_ERROR)" $@.run || { tail -40 $@.run; exit 1; }
	mv $@.run $@
	grep -A2 "State Space Explored" $@

clean:
	rm -rf $(BUILD)

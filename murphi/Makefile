BUILD ?= $(CURDIR)/../build/murphi
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS) --pack-state off
CFLAGS = -std=c11 -O2 -mcx16

MODELS = rx_messages rx_pipeline rx_loopback
STALLS = rx_loopback_1_1
OPEN = rx_loopback_3_frames
CANDIDATES = rx_loopback_empty_owner
ROLLBACK = $(foreach size,2_1 2_2 3_1 3_2,rx_loopback_rollback_$(size) rx_loopback_rollback_any_$(size))

.PHONY: model open candidate rollback clean
model: $(MODELS:%=$(BUILD)/%.log) $(STALLS:%=$(BUILD)/%.log)

# runs that fail while the stall recorded in runs/model.rst remains
open: $(OPEN:%=$(BUILD)/%.log)

# a rule that neither release has, which must pass
candidate: $(CANDIDATES:%=$(BUILD)/%.log)

# the candidate with the roll-back of fragment E, which neither release has
rollback: $(ROLLBACK:%=$(BUILD)/%.log)

# variants of the loopback model, NAME:value for each constant changed
set_rx_loopback_1_1 = TIMER_STOPS_FOR_E_ONLY:false
set_rx_loopback_3_frames = FRAMES:3
set_rx_loopback_empty_owner = OWNER_EMPTY_FRAME_COUNTS:true

# the empty owner frame counts and its drop rolls back fragment E, at two
# frame counts and pools, with the far end holding the owner's line or any
rollback = OWNER_EMPTY_FRAME_COUNTS:true EMPTY_OWNER_DROP_ROLLS_BACK:true
set_rx_loopback_rollback_2_1 = $(rollback)
set_rx_loopback_rollback_2_2 = $(rollback) PAGES:RESERVE+2
set_rx_loopback_rollback_3_1 = $(rollback) FRAMES:3
set_rx_loopback_rollback_3_2 = $(rollback) FRAMES:3 PAGES:RESERVE+2
set_rx_loopback_rollback_any_2_1 = $(rollback) HOLD_ANY_LINE:true
set_rx_loopback_rollback_any_2_2 = $(rollback) HOLD_ANY_LINE:true PAGES:RESERVE+2
set_rx_loopback_rollback_any_3_1 = $(rollback) HOLD_ANY_LINE:true FRAMES:3
set_rx_loopback_rollback_any_3_2 = $(rollback) HOLD_ANY_LINE:true FRAMES:3 PAGES:RESERVE+2

$(BUILD)/rx_loopback_%.m: rx_loopback.m | $(BUILD)
	cp $< $@.tmp
	for setting in $(set_rx_loopback_$*); do \
	  name=$${setting%%:*}; value=$${setting#*:}; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $@.tmp; \
	  grep -qx "  $$name: $$value;" $@.tmp || exit 1; \
	done
	test "$$(diff $< $@.tmp | grep -c '^>')" = $(words $(set_rx_loopback_$*))
	mv $@.tmp $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model that runs past its limit fails like one that finds an error
LIMIT = 1200
$(BUILD)/rx_loopback.log: LIMIT = 300
$(BUILD)/rx_loopback_%.log: LIMIT = 300
$(BUILD)/rx_loopback_rollback_%.log: LIMIT = 600

$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { grep -v "states explored" $@.tmp | tail -40; exit 1; }
	mv $@.tmp $@
	grep -A6 "^Status" $@

# Release 1.1's loss timer must stall with the far end holding the owner's
# line. The run passes only when the verifier reports exactly that deadlock;
# a pass, another error or the time limit fails it.
$(BUILD)/rx_loopback_1_1.log: $(BUILD)/rx_loopback_1_1
	timeout $(LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "^[[:space:]]*1 error(s) found" $@.tmp \
	   && grep -A2 "^The following is the error trace" $@.tmp | grep -qx "[[:space:]]*deadlock"; then \
	  mv $@.tmp $@; \
	else \
	  grep -v "states explored" $@.tmp | tail -40; \
	  echo "$<: exit status $$status, expected the deadlock of release 1.1"; \
	  exit 1; \
	fi
	grep -A2 "^The following is the error trace" $@
	grep -A6 "^Status" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

BUILD ?= $(CURDIR)/../build/murphi
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS) --pack-state off
CFLAGS = -std=c11 -O2 -mcx16

MODELS = rx_messages rx_pipeline rx_loopback
STALLS = rx_loopback_1_2
SIZES = $(foreach size,2_2 3_1 3_2,rx_loopback_$(size)) $(foreach size,2_1 2_2 3_1 3_2,rx_loopback_any_$(size))

.PHONY: model sizes clean
model: $(MODELS:%=$(BUILD)/%.log) $(STALLS:%=$(BUILD)/%.log)

# the loopback model at more frames a group and a larger pool, with the far
# end holding the owner's line or any line
sizes: $(SIZES:%=$(BUILD)/%.log)

# variants of the loopback model, NAME:value for each constant changed
set_rx_loopback_1_2 = OWNER_EMPTY_FRAME_COUNTS:false EMPTY_OWNER_DROP_ROLLS_BACK:false
set_rx_loopback_2_2 = PAGES:RESERVE+2
set_rx_loopback_3_1 = FRAMES:3
set_rx_loopback_3_2 = FRAMES:3 PAGES:RESERVE+2
set_rx_loopback_any_2_1 = HOLD_ANY_LINE:true
set_rx_loopback_any_2_2 = HOLD_ANY_LINE:true PAGES:RESERVE+2
set_rx_loopback_any_3_1 = HOLD_ANY_LINE:true FRAMES:3
set_rx_loopback_any_3_2 = HOLD_ANY_LINE:true FRAMES:3 PAGES:RESERVE+2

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
$(BUILD)/rx_loopback_%.log: LIMIT = 2400

$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { grep -v "states explored" $@.tmp | tail -40; exit 1; }
	mv $@.tmp $@
	grep -A6 "^Status" $@

# Release 1.2's loss timer must stall with the far end holding the owner's
# line. The run passes only when the verifier reports exactly that deadlock;
# a pass, another error or the time limit fails it.
$(BUILD)/rx_loopback_1_2.log: $(BUILD)/rx_loopback_1_2
	timeout $(LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "^[[:space:]]*1 error(s) found" $@.tmp \
	   && grep -A2 "^The following is the error trace" $@.tmp | grep -qx "[[:space:]]*deadlock"; then \
	  mv $@.tmp $@; \
	else \
	  grep -v "states explored" $@.tmp | tail -40; \
	  echo "$<: exit status $$status, expected the deadlock of release 1.2"; \
	  exit 1; \
	fi
	grep -A2 "^The following is the error trace" $@
	grep -A6 "^Status" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

BUILD ?= $(CURDIR)/../build/murphi
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS) --pack-state off
CFLAGS = -std=c11 -O2 -mcx16

MODELS = rx_messages rx_pipeline rx_loopback
STALLS = rx_loopback_1_2
SIZES = $(foreach size,2_2 3_1 3_2,rx_loopback_$(size)) $(foreach size,2_1 2_2 3_1 3_2,rx_loopback_any_$(size))
OWNER_HELD = $(foreach model,rx_messages rx_pipeline,$(model)_owner_held $(model)_owner_held_rtl $(model)_owner_held_aborts)

.PHONY: model sizes owner-held clean
model: $(MODELS:%=$(BUILD)/%.log) $(STALLS:%=$(BUILD)/%.log)

# the loopback model at more frames a group and a larger pool, with the far
# end holding the owner's line or any line
sizes: $(SIZES:%=$(BUILD)/%.log)

# the protocol models with the RTL's owner at a start that closes the owner
# frame: held by the dropped frame until its release
owner-held: $(OWNER_HELD:%=$(BUILD)/%.log)

# variants, NAME:value for each constant changed
held = OWNER_PASSES_TO_NEXT_FRAME:false OWNER_HELD_TO_RELEASE:true
set_rx_messages_owner_held = $(held)
set_rx_messages_owner_held_rtl = $(held) RESERVE_OWNER_CHECKED:false
set_rx_messages_owner_held_aborts = $(held) RESERVE_OWNER_CHECKED:false ABORTS_ONLY:true
set_rx_pipeline_owner_held = $(held)
set_rx_pipeline_owner_held_rtl = $(held) RESERVE_OWNER_CHECKED:false
set_rx_pipeline_owner_held_aborts = $(held) RESERVE_OWNER_CHECKED:false ABORTS_ONLY:true
set_rx_loopback_1_2 = OWNER_EMPTY_FRAME_COUNTS:false EMPTY_OWNER_DROP_ROLLS_BACK:false
set_rx_loopback_2_2 = PAGES:RESERVE+2
set_rx_loopback_3_1 = FRAMES:3
set_rx_loopback_3_2 = FRAMES:3 PAGES:RESERVE+2
set_rx_loopback_any_2_1 = HOLD_ANY_LINE:true
set_rx_loopback_any_2_2 = HOLD_ANY_LINE:true PAGES:RESERVE+2
set_rx_loopback_any_3_1 = HOLD_ANY_LINE:true FRAMES:3
set_rx_loopback_any_3_2 = HOLD_ANY_LINE:true FRAMES:3 PAGES:RESERVE+2

define variant
	cp $< $@.tmp
	for setting in $(set_$(basename $(notdir $@))); do \
	  name=$${setting%%:*}; value=$${setting#*:}; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $@.tmp; \
	  grep -qx "  $$name: $$value;" $@.tmp || exit 1; \
	done
	test "$$(diff $< $@.tmp | grep -c '^>')" = $(words $(set_$(basename $(notdir $@))))
	mv $@.tmp $@
endef

$(BUILD)/rx_loopback_%.m: rx_loopback.m | $(BUILD)
	$(variant)

$(BUILD)/rx_messages_%.m: rx_messages.m | $(BUILD)
	$(variant)

$(BUILD)/rx_pipeline_%.m: rx_pipeline.m | $(BUILD)
	$(variant)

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
$(BUILD)/rx_messages_%.log $(BUILD)/rx_pipeline_%.log: LIMIT = 900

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

# With the RTL's owner a start that closes the owner frame keeps its reserve
# page after the owner has left, so the protocol's own reserve checks must
# fail. The run passes only when one of them is the error found.
expect_rx_messages_owner_held = reserve pages belong to the owner|reserve used by one group at a time|reserve pages in the checker belong to the owner group
expect_rx_pipeline_owner_held = one group on the reserve|reserve pages of checked frames count for the owner

$(BUILD)/rx_messages_owner_held.log $(BUILD)/rx_pipeline_owner_held.log: $(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "^[[:space:]]*1 error(s) found" $@.tmp \
	   && grep -A2 "^The following is the error trace" $@.tmp \
	      | grep -qxE '[[:space:]]*invariant "($(expect_$*))" failed'; then \
	  mv $@.tmp $@; \
	else \
	  grep -v "states explored" $@.tmp | tail -40; \
	  echo "$<: exit status $$status, expected a failed reserve owner check"; \
	  exit 1; \
	fi
	grep -A2 "^The following is the error trace" $@
	grep -A6 "^Status" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

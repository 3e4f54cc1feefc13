BUILD ?= $(CURDIR)/../build/murphi
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS) --pack-state off
CFLAGS = -std=c11 -O2 -mcx16

MODELS = rx_messages rx_pipeline

.PHONY: model clean
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model that runs past twenty minutes fails like one that finds an error
$(BUILD)/%.log: $(BUILD)/%
	timeout 1200 $< > $@.tmp 2>&1 || { grep -v "states explored" $@.tmp | tail -40; exit 1; }
	mv $@.tmp $@
	grep -A4 "^Status" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

# ============================================================================
# Makefile : model checks of the vote protocol and pipeline
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
RUMUR   ?= rumur
CC      ?= cc
LIMIT   ?= 300

CHECKS := vru_protocol vru_protocol_hold_io vru_pipeline

all: $(CHECKS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
$(BUILD)/vru_protocol.m: vru_protocol.m | $(BUILD)
	cp $< $@

$(BUILD)/vru_pipeline.m: vru_pipeline.m | $(BUILD)
	cp $< $@

# The stricter device-write check needs the held I/O store of the respin.
$(BUILD)/vru_protocol_hold_io.m: vru_protocol.m | $(BUILD)
	sed -e 's/^\(  HOLD_IO *:\) false;/\1 true;/' \
	    -e 's/^\(  STRICT_IO *:\) false;/\1 true;/' $< > $@
	grep -q '^  HOLD_IO *: true;' $@
	grep -q '^  STRICT_IO *: true;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --value-type int16_t \
	    --deadlock-detection stuck --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.exe
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /'
	touch $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.exe

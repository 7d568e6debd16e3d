# ==============================================================================
# checks.mk : poppy four-state reset check
# ==============================================================================

POPPY          ?= poppy
XPROP_DIR      := $(BUILD)/checks/xprop
XPROP_BAD_DIR  := $(BUILD)/checks/xprop_bad
XPROP_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
XPROP_MODELS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# $(1): folder of the run, $(2): prefix of the RTL paths
define xprop_files
	mkdir -p $(1)
	printf '%s\n' $(addprefix $(2),$(XPROP_RTL)) $(sort $(wildcard sim/sky130_sram_*.v)) \
	    -DFUNCTIONAL '-DUNIT_DELAY=#1' -DVRU_LOG_DEPTH=$(LOG_DEPTH) -v $(XPROP_MODELS)/primitives.v -v $(XPROP_MODELS)/sky130_fd_sc_hd.v \
	    tb/xprop_tb.sv > $(1)/files.f
endef

.PHONY: xprop xprop-bad

xprop: $(STAMPS)/rtl.sha tb/xprop_tb.sv
	$(call xprop_files,$(XPROP_DIR),)
	$(POPPY) sim -f $(XPROP_DIR)/files.f --top xprop_tb --seed 1 --threads $(THREADS) 2>&1 | tee $(XPROP_DIR)/run.log
	grep -q '^XPROP PASS' $(XPROP_DIR)/run.log

xprop-bad: $(STAMPS)/rtl.sha tb/xprop_tb.sv
	rm -rf $(XPROP_BAD_DIR) && mkdir -p $(XPROP_BAD_DIR)
	cp -r rtl $(XPROP_BAD_DIR)/rtl
	patch -p1 -d $(XPROP_BAD_DIR) < tests/cases/xprop_reset_req_no_reset.patch
	$(call xprop_files,$(XPROP_BAD_DIR),$(XPROP_BAD_DIR)/)
	$(POPPY) sim -f $(XPROP_BAD_DIR)/files.f --top xprop_tb --seed 1 --threads $(THREADS) 2>&1 | tee $(XPROP_BAD_DIR)/run.log
	grep -q '^XPROP PASS' $(XPROP_BAD_DIR)/run.log

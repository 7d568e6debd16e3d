# ==============================================================================
# respin_scan.mk : scan chains and shift timing of the revisions
# ==============================================================================

SHIFT_SDC ?= constraints/vru_shift.sdc

.PHONY: scan-chains-unused-bad

# ------------------------------------------------------------------------------
# Used spare flop left off the chains
# ------------------------------------------------------------------------------
# The check must exit 1 and name the flop; a crash or any other exit fails
# this target.
scan-chains-unused-bad: $(SCAN_DIR)/vru.v
	mkdir -p $(SCAN_BAD_DIR)
	sed -f tests/cases/scan_spare_used.sed $< > $(SCAN_BAD_DIR)/spare.v
	if cmp -s $< $(SCAN_BAD_DIR)/spare.v; then echo "case scan_spare_used.sed matches nothing"; exit 2; fi
	$(PYTHON) scripts/scan_chains.py $(SCAN_BAD_DIR)/spare.v | tee $(SCAN_BAD_DIR)/spare.log; test $$? -eq 1
	grep -q '^FAIL used spare flop on no chain: spare_0_flop$$' $(SCAN_BAD_DIR)/spare.log

# ------------------------------------------------------------------------------
# Shift timing at each corner
# ------------------------------------------------------------------------------
# The restitched links are timed here; the functional run is in eco.mk.
define eco_shift_timing
$(ECO_DIR)/$(1)/shift_%.log: $(ECO_DIR)/$(1)/vru_%.spef eco/timing.tcl $(STAMPS)/sdc.sha
	ECO_NETLIST=$(ECO_DIR)/$(1)/vru.v ECO_SPEF=$$< ECO_CORNER=$$* ECO_SDC=$(SHIFT_SDC) \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) eco/timing.tcl > $$@ 2>&1

.PHONY: respin-shift-timing-$(1)
respin-shift-timing-$(1): $(ECO_DIR)/$(1)/shift_ss.log $(ECO_DIR)/$(1)/shift_ff.log
	grep -h -E '^(corner|setup_wns|setup_tns|hold_wns|hold_tns) ' $(ECO_DIR)/$(1)/shift_ss.log $(ECO_DIR)/$(1)/shift_ff.log
endef

$(foreach rev,base $(ECO_REVS),$(eval $(call eco_shift_timing,$(rev))))

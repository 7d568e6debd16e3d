# ==============================================================================
# eco.mk : patched RTL and timing of the respin revision
# ==============================================================================

ECO_DIR  ?= $(BUILD)/respin/eco
ECO_REVS ?= a

ECO_PATCHES_a := eco/respin_a.patch

# ------------------------------------------------------------------------------
# Patched copy of the RTL
# ------------------------------------------------------------------------------
# Only the patches' RTL files are applied; their bench changes belong to the
# bench's own copy.
define eco_source
$(ECO_DIR)/$(1)/rtl/.patched: $(ECO_PATCHES_$(1)) $(STAMPS)/rtl.sha
	rm -rf $(ECO_DIR)/$(1)/rtl
	mkdir -p $(ECO_DIR)/$(1)
	cp -r rtl $(ECO_DIR)/$(1)/
	for patch in $(ECO_PATCHES_$(1)); do \
	    awk '/^--- / { keep = ($$$$2 ~ /^a\/rtl\//) } keep' $$$$patch \
	        | patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/$(1) || exit 1; \
	done
	touch $$@
endef

$(foreach rev,$(ECO_REVS),$(eval $(call eco_source,$(rev))))

# ------------------------------------------------------------------------------
# Timing at each corner
# ------------------------------------------------------------------------------
# Each corner is timed in a session of its own. The stall report is the
# base revision's margin check; the respin only has to meet the budget.
define eco_timing
$(ECO_DIR)/$(1)/timing_%.log: $(ECO_DIR)/$(1)/vru_%.spef eco/timing.tcl $(STAMPS)/sdc.sha
	ECO_NETLIST=$(ECO_DIR)/$(1)/vru.v ECO_SPEF=$$< ECO_CORNER=$$* ECO_SDC=$(FUNC_SDC) \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) eco/timing.tcl > $$@ 2>&1

$(ECO_DIR)/$(1)/stall.log: $(ECO_DIR)/$(1)/vru_ss.spef scripts/stall_slack.tcl
	STALL_NETLIST=$(ECO_DIR)/$(1)/vru.v STALL_SPEF=$(ECO_DIR)/$(1)/vru_ss.spef STALL_SDC=$(FUNC_SDC) \
	    $(OPENROAD) -no_init -exit scripts/stall_slack.tcl > $$@ 2>&1 || true
	grep -E '^STALL (PASS|FAIL)' $$@

.PHONY: respin-eco-timing-$(1)
respin-eco-timing-$(1): $(ECO_DIR)/$(1)/timing_ss.log $(ECO_DIR)/$(1)/timing_ff.log $(ECO_DIR)/$(1)/stall.log
	grep -h -E '^(corner|setup_wns|setup_tns|hold_wns|hold_tns|stall) ' $(ECO_DIR)/$(1)/timing_ss.log $(ECO_DIR)/$(1)/timing_ff.log
endef

$(foreach rev,base $(ECO_REVS),$(eval $(call eco_timing,$(rev))))

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------
.PHONY: respin-eco $(addprefix respin-eco-,$(ECO_REVS))
respin-eco: $(addprefix respin-eco-,$(ECO_REVS))

$(foreach rev,$(ECO_REVS),$(eval respin-eco-$(rev): respin-eco-synth-$(rev) respin-eco-eq-$(rev) \
    respin-eco-layout-$(rev) respin-eco-timing-$(rev)))

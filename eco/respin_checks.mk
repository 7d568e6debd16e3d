# ==============================================================================
# respin_checks.mk : checks and sign-off of the respin revision
# ==============================================================================

RESPIN_REVISIONS := a
RESPIN_DIR       ?= $(BUILD)/respin
RESPIN_BASE      ?= $(BUILD)/final
RESPIN_CHECKS    ?= $(BUILD)/checks/respin
RESPIN_SIGNOFF   := signoff/$(LEVEL)_respin.toml
RESPIN_TARGETS   := signoff/vru_respin.targets.toml

# Layout after each change, in the order applied
RESPIN_STEPS_a := a=$(RESPIN_DIR)/eco/a/vru.def

# The checks read the built files as they stand and fail on a missing one;
# only respin-signoff asks make for the revisions.
.PHONY: respin-gates respin-gates-bad respin-xor respin-xor-bad respin-map respin-own-checks respin-signoff

# ------------------------------------------------------------------------------
# Cells and spare gates against the base DEF
# ------------------------------------------------------------------------------
respin-gates:
	mkdir -p $(RESPIN_CHECKS)
	status=0; \
	$(foreach revision,$(RESPIN_REVISIONS), \
	    $(PYTHON) scripts/eco_gates.py --targets $(RESPIN_TARGETS) --base $(RESPIN_BASE)/vru.def \
	        $(RESPIN_STEPS_$(revision)) | tee $(RESPIN_CHECKS)/gates_$(revision).log || status=1;) \
	exit $$status

# One cell moved, one cell added, thirty spares rewired: each must fail
respin-gates-bad:
	mkdir -p $(RESPIN_CHECKS)/gates_bad
	for case in moved added over; do \
	    $(PYTHON) tests/cases/eco_bad_def.py $$case $(RESPIN_BASE)/vru.def $(RESPIN_CHECKS)/gates_bad/$$case.def || exit 0; \
	    if $(PYTHON) scripts/eco_gates.py --targets $(RESPIN_TARGETS) --base $(RESPIN_BASE)/vru.def \
	        bad=$(RESPIN_CHECKS)/gates_bad/$$case.def | tee $(RESPIN_CHECKS)/gates_bad/$$case.log; \
	    then echo "case $$case passed"; exit 0; fi; \
	done; exit 1

# ------------------------------------------------------------------------------
# Layer XOR at li1 and below against the base GDS
# ------------------------------------------------------------------------------
respin-xor:
	mkdir -p $(RESPIN_CHECKS)
	status=0; \
	$(foreach revision,$(RESPIN_REVISIONS), \
	    $(PYTHON) scripts/layer_xor.py --targets $(RESPIN_TARGETS) --threads $(THREADS) \
	        $(RESPIN_BASE)/vru.gds $(RESPIN_DIR)/eco/$(revision)/vru.gds | tee $(RESPIN_CHECKS)/xor_$(revision).log \
	        || status=1;) \
	exit $$status

respin-xor-bad:
	mkdir -p $(RESPIN_CHECKS)/xor_bad
	$(PYTHON) tests/cases/gds_cell_moved.py $(RESPIN_BASE)/vru.gds $(RESPIN_CHECKS)/xor_bad/vru_moved.gds
	$(PYTHON) scripts/layer_xor.py --targets $(RESPIN_TARGETS) --threads $(THREADS) \
	    $(RESPIN_BASE)/vru.gds $(RESPIN_CHECKS)/xor_bad/vru_moved.gds | tee $(RESPIN_CHECKS)/xor_bad/moved.log

# ------------------------------------------------------------------------------
# Spare cell map of each revision
# ------------------------------------------------------------------------------
respin-map:
	status=0; \
	$(foreach revision,$(RESPIN_REVISIONS), \
	    $(PYTHON) scripts/spare_map.py --base $(RESPIN_BASE)/vru.def \
	        --out $(RESPIN_CHECKS)/$(revision)/vru_spares.csv $(RESPIN_STEPS_$(revision)) || status=1;) \
	exit $$status

# ------------------------------------------------------------------------------
# Sign-off of each revision, then the own checks on it
# ------------------------------------------------------------------------------
# The own checks of the base, on each revision's DEF and patched RTL. The
# stall slack comes from the revision's own extraction (eco/eco.mk), because a revision
# has no views of its own.
respin-own-checks:
	status=0; \
	for revision in $(RESPIN_REVISIONS); do \
	    layout=$(RESPIN_DIR)/eco/$$revision/vru.def; \
	    $(MAKE) scan-chains scan-shift LAYOUT_DEF=$$layout CHECKS_DIR=$(RESPIN_CHECKS)/$$revision \
	        SCAN_DIR=$(RESPIN_CHECKS)/$$revision/scan || status=1; \
	    $(MAKE) spares LAYOUT_DEF=$$layout CHECKS_DIR=$(RESPIN_CHECKS)/$$revision || status=1; \
	    if rtl=$$($(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
	        $(RESPIN_DIR)/$$revision/design.json); \
	    then $(MAKE) xprop XPROP_DIR=$(RESPIN_CHECKS)/$$revision/xprop XPROP_RTL="$$rtl" || status=1; \
	    else status=1; fi; \
	    CHECK_DEF=$$layout CHECK_CONFIG=$(FLOW_CONFIG) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	done; \
	$(MAKE) respin-gates respin-xor respin-map || status=1; \
	$(MAKE) $(addprefix respin-eco-timing-,$(RESPIN_REVISIONS)) || status=1; \
	$(MAKE) $(addprefix respin-shift-timing-,$(RESPIN_REVISIONS)) || status=1; \
	exit $$status

# Each revision's design description comes with its bench runs, from
# scripts/bench_respin.sh; sign-off fails if it is missing.
RESPIN_BUILT := $(foreach revision,$(RESPIN_REVISIONS), \
                    $(addprefix $(RESPIN_DIR)/eco/$(revision)/,vru.def vru.gds synth/vru.v) \
                    $(RESPIN_DIR)/$(revision)/design.json)

$(RESPIN_DIR)/%/design.json: $(STAMPS)/rtl.sha eco/respin_a.patch scripts/bench_respin.sh
	$(RESPIN_BENCH) $*

# The frozen li1 exceptions of each revision, generated from its DEF: the
# nets whose met1 contacts land at new places on li1 pins
.PHONY: respin-except
respin-except: $(RESPIN_BUILT)
	$(foreach revision,$(RESPIN_REVISIONS), \
	    $(PYTHON) scripts/frozen_except.py $(RESPIN_BASE)/vru.def $(RESPIN_DIR)/eco/$(revision)/vru.def \
	        $(revision) signoff/$(LEVEL)_respin_$(revision).toml &&) true

respin-signoff: $(RESPIN_BUILT) respin-except
	status=0; \
	for revision in $(RESPIN_REVISIONS); do \
	    signoff run $(RESPIN_SIGNOFF) -D variant=$$revision -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL)_respin_$$revision || status=1; \
	done; \
	$(MAKE) respin-own-checks || status=1; \
	exit $$status

# ==============================================================================
# Makefile : build, check and sign-off targets of the voter and resync unit
# ==============================================================================

SHELL     := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The layout repeats exactly at a fixed thread count; the signed-off layout
# and the respin scripts' net names come from eight.
THREADS   ?= 8
PYTHON    ?= python3
OPENROAD  ?= openroad

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# LEVEL=vru is the base design with a 256-entry log; LEVEL=vru512 is the
# derivative with a 512-entry log, its own design file, flow settings and
# sign-off configuration, built in a folder of its own.
# The level's settings are assigned, not defaulted, so that a make run for
# one level from inside another does not take the outer level's settings
# from the environment; the command line still overrides them.
LEVEL ?= vru
ifeq ($(LEVEL),vru)
LOG_DEPTH   := 256
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
export SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8
else ifeq ($(LEVEL),vru512)
LOG_DEPTH   := 512
DESIGN_JSON := designs/vru512.json
FLOW_CONFIG := flow/config_vru512.mk
export SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
else
$(error LEVEL is vru or vru512, not $(LEVEL))
endif
export FLOW_CONFIG
BUILD     ?= build/$(LEVEL)
STAMPS    ?= $(BUILD)/stamps

.PHONY: all FORCE
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp file is rewritten only when the content of its inputs changes, so a
# stage is redone on a real change and not on a newer date.
define stamp_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(eval $(call stamp_rule,rtl,$(sort $(wildcard rtl/*.sv)) $(DESIGN_JSON)))
$(eval $(call stamp_rule,sdc,$(sort $(wildcard constraints/*.sdc))))
PLACE_SCRIPTS := $(sort config.mk $(notdir $(FLOW_CONFIG))) floorplan.tcl tapcell.tcl pdn.tcl pdn_done.tcl scan_replace.tcl scan_stitch.tcl \
                 spares.tcl tie_padding.tcl placed.tcl vru_flow.sdc

$(eval $(call stamp_rule,flow,$(addprefix flow/,$(PLACE_SCRIPTS)) scripts/macro_views.py))
$(eval $(call stamp_rule,backend,$(filter-out $(addprefix flow/,$(PLACE_SCRIPTS)),$(sort $(wildcard flow/*)))))
$(eval $(call stamp_rule,tools,tools/synth.tcl tools/tools.mk))
$(eval $(call stamp_rule,route_repair,tools/route_repair.tcl tools/antenna_reroute.tcl))

include tools/tools.mk
include tools/views.mk
include tools/checks.mk
include scripts/checks.mk
include eco/eco_bench.mk
include tools/eco.mk
include eco/eco.mk
include eco/respin_checks.mk
include eco/respin_scan.mk

# ------------------------------------------------------------------------------
# Implementation stages
# ------------------------------------------------------------------------------
.PHONY: synth place
synth: $(SYNTH_NET)
place: $(PLACE_DEF)

# Run-time copies of the SRAM views for the flow (antenna areas, slew limit)
MACRO_VIEWS ?= build/macros

$(MACRO_VIEWS)/.views: scripts/macro_views.py
	$(PYTHON) scripts/macro_views.py $(MACRO_VIEWS)
	touch $@

$(PLACE_DEF): $(MACRO_VIEWS)/.views

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

.PHONY: bench mutants early check-placed check-placed-bad check-floorplan check-floorplan-bad
.PHONY: check-trace model picture

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench_$(LEVEL)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants_$(LEVEL)

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/early_$(LEVEL)

check-placed: $(PLACE_DEF)
	for sdc in constraints/vru_func.sdc constraints/vru_shift.sdc; do \
	    CHECK_DEF=$(PLACE_DEF) CHECK_SDC=$$sdc $(OPENROAD) -no_init -exit scripts/check_placed.tcl || exit 1; \
	done

check-placed-bad: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) CHECK_SDC=tests/cases/placed_unmatched.sdc \
	    $(OPENROAD) -no_init -exit scripts/check_placed.tcl

check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) CHECK_CONFIG=$(FLOW_CONFIG) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(PLACE_DEF)
	mkdir -p $(BUILD)/checks/floorplan_bad
	for case in floorplan_macro_rotated floorplan_pin_moved floorplan_spare_used; do \
	    sed -f tests/cases/$$case.sed $(PLACE_DEF) > $(BUILD)/checks/floorplan_bad/$$case.def; \
	    if cmp -s $(PLACE_DEF) $(BUILD)/checks/floorplan_bad/$$case.def; then echo "$$case matches nothing"; exit 0; fi; \
	    if CHECK_DEF=$(BUILD)/checks/floorplan_bad/$$case.def CHECK_CONFIG=$(FLOW_CONFIG) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; \
	    then echo "$$case passed"; exit 0; fi; \
	done; exit 1

check-trace:
	$(PYTHON) scripts/check_trace_cases.py

model:
	$(MAKE) -C model THREADS=$(THREADS)

picture: $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(PLACE_DEF)) LAYOUT_PNG=$(abspath $(BUILD)/place/vru.png) \
	    $(OPENROAD) -no_init -exit scripts/layout_image.tcl

# ------------------------------------------------------------------------------
# Sign-off and hand-off
# ------------------------------------------------------------------------------
# The whole sign-off run, then the project's own checks on the final layout:
# scan shift through every chain, the unknown-after-reset simulation, the
# spare distance and the floorplan targets. The respin revision follows,
# built from the final database, proved, signed off and checked.
.PHONY: signoff signoff-level own-checks handoff

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# SIGNOFF_JOBS sets the sign-off's parallel jobs apart from the layout's
# THREADS, which fix the layout; it changes no result, only the run time.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)

# Both levels, the base and then the derivative, each with its revision
signoff:
	status=0; \
	$(MAKE) signoff-level LEVEL=vru || status=1; \
	$(MAKE) signoff-level LEVEL=vru512 || status=1; \
	exit $$status

signoff-level: $(FINAL_DEF) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) respin-eco || status=1; \
	$(MAKE) respin-signoff || status=1; \
	$(MAKE) respin-stall-slack || status=1; \
	exit $$status

own-checks: $(FINAL_DEF) views
	status=0; \
	$(MAKE) scan-chains scan-shift LAYOUT_DEF=$(FINAL_DEF) SCAN_DIR=$(BUILD)/checks/scan_final || status=1; \
	$(MAKE) spares LAYOUT_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) xprop || status=1; \
	CHECK_DEF=$(FINAL_DEF) CHECK_CONFIG=$(FLOW_CONFIG) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	$(MAKE) stall-slack || status=1; \
	$(if $(filter vru512,$(LEVEL)),$(MAKE) grt-overflow || status=1;) \
	exit $$status

# Stall slack at the slow corner against the 1.0 ns kept for the respin,
# from the routed netlist and its parasitics; the bad case must fail
.PHONY: stall-slack stall-slack-bad
STALL_INPUTS = STALL_NETLIST=$(VIEWS)/vru.v STALL_SPEF=$(VIEWS)/vru_ss.spef

stall-slack: views
	$(STALL_INPUTS) STALL_SDC=constraints/vru_func.sdc $(OPENROAD) -no_init -exit scripts/stall_slack.tcl

stall-slack-bad: views
	$(STALL_INPUTS) STALL_SDC=tests/cases/stall_late.sdc $(OPENROAD) -no_init -exit scripts/stall_slack.tcl

# Supply feed points for the drop analysis, written by the power grid stage
FEED_POINTS := $(ORFS_RESULT)/feed_points.toml

.PHONY: power-sources
power-sources: $(PLACE_DEF)
	{ sed -n '1,/^$$/p' signoff/$(LEVEL)_power.toml; echo "[power]"; cat $(FEED_POINTS); } > $(BUILD)/power.toml
	mv $(BUILD)/power.toml signoff/$(LEVEL)_power.toml

# Hand-off views, the spare-cell map and the constraints of each mode, for
# the base and for each respin revision, with the ECO scripts and patches
HANDOFF    := $(BUILD)/handoff
VIEW_FILES  = vru.gds vru.lef vru.v vru_ss.lib vru_tt.lib vru_ff.lib vru_ss.spef vru_tt.spef vru_ff.spef \
              vru_func.sdc vru_shift.sdc
ECO_FILES  := eco/respin_a.patch eco/respin_a.tcl eco/spare_cells.tcl

# Views of a revision come from its own database, by the base's rules
respin_views = $(MAKE) views VIEWS=$(RESPIN_DIR)/eco/$(1)/views FINAL_DEF=$(RESPIN_DIR)/eco/$(1)/vru.def \
                   FINAL_ODB=$(RESPIN_DIR)/eco/$(1)/vru.odb FINAL_GDS=$(RESPIN_DIR)/eco/$(1)/vru.gds

.PHONY: respin-views respin-stall-slack
respin-views: $(RESPIN_BUILT)
	$(foreach revision,$(RESPIN_REVISIONS),$(call respin_views,$(revision)) &&) true

# Stall slack of each revision on its own views, against the same budget
respin-stall-slack: respin-views
	$(foreach revision,$(RESPIN_REVISIONS), \
	    $(MAKE) stall-slack VIEWS=$(RESPIN_DIR)/eco/$(revision)/views &&) true

handoff:
	$(MAKE) handoff-level LEVEL=vru
	$(MAKE) handoff-level LEVEL=vru512

.PHONY: handoff-level
handoff-level: views respin-views
	$(MAKE) spares LAYOUT_DEF=$(FINAL_DEF)
	$(MAKE) respin-map
	$(MAKE) scan-chains LAYOUT_DEF=$(FINAL_DEF) SCAN_DIR=$(BUILD)/checks/scan_final
	$(foreach revision,$(RESPIN_REVISIONS), \
	    $(MAKE) scan-chains LAYOUT_DEF=$(RESPIN_DIR)/eco/$(revision)/vru.def CHECKS_DIR=$(RESPIN_CHECKS)/$(revision) \
	        SCAN_DIR=$(RESPIN_CHECKS)/$(revision)/scan &&) true
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/base $(HANDOFF)/eco
	cp $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(HANDOFF)/base/
	cp $(SPARE_MAP) $(HANDOFF)/base/vru_spares.csv
	cp $(BUILD)/checks/scan_final/vru_scan_chains.csv $(HANDOFF)/base/
	$(foreach revision,$(RESPIN_REVISIONS), \
	    mkdir -p $(HANDOFF)/respin_$(revision) && \
	    cp $(addprefix $(RESPIN_DIR)/eco/$(revision)/views/,$(VIEW_FILES)) $(HANDOFF)/respin_$(revision)/ && \
	    cp $(RESPIN_CHECKS)/$(revision)/vru_spares.csv $(HANDOFF)/respin_$(revision)/ && \
	    cp $(RESPIN_CHECKS)/$(revision)/scan/vru_scan_chains.csv $(HANDOFF)/respin_$(revision)/ &&) true
	cp $(ECO_FILES) $(HANDOFF)/eco/
	ls -R $(HANDOFF)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
.PHONY: ci
# The base's and the derivative's steps run side by side, each with its own
# log; the macro views that both read are made first.
ci: $(MACRO_VIEWS)/.views
	mkdir -p build/ci
	status=0; \
	bash scripts/ci_checks.sh vru > build/ci/vru.out 2>&1 & base=$$!; \
	bash scripts/ci_checks.sh vru512 > build/ci/vru512.out 2>&1 & derivative=$$!; \
	wait $$base || status=1; \
	wait $$derivative || status=1; \
	cat build/ci/vru.out build/ci/vru512.out; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(BUILD) build/signoff

# ==============================================================================
# Makefile : build, check and sign-off targets of the voter and resync unit
# ==============================================================================

SHELL     := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS   ?= 4
LOG_DEPTH ?= 256
BUILD     ?= build/vru
STAMPS    ?= $(BUILD)/stamps
PYTHON    ?= python3
OPENROAD  ?= openroad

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

$(eval $(call stamp_rule,rtl,$(sort $(wildcard rtl/*.sv)) design.json))
$(eval $(call stamp_rule,sdc,$(sort $(wildcard constraints/*.sdc))))
PLACE_SCRIPTS := config.mk floorplan.tcl tapcell.tcl pdn.tcl pdn_done.tcl scan_replace.tcl scan_stitch.tcl \
                 spares.tcl tie_padding.tcl placed.tcl vru_flow.sdc

$(eval $(call stamp_rule,flow,$(addprefix flow/,$(PLACE_SCRIPTS)) scripts/macro_views.py))
$(eval $(call stamp_rule,backend,$(filter-out $(addprefix flow/,$(PLACE_SCRIPTS)),$(sort $(wildcard flow/*)))))
$(eval $(call stamp_rule,tools,$(sort $(wildcard tools/*))))

include tools/tools.mk
include tools/views.mk
include tools/checks.mk
include scripts/checks.mk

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
SIGNOFF_CONFIG := signoff/vru.toml

.PHONY: bench mutants early check-placed check-placed-bad check-floorplan check-floorplan-bad
.PHONY: check-trace model picture

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/early

check-placed: $(PLACE_DEF)
	for sdc in constraints/vru_func.sdc constraints/vru_shift.sdc; do \
	    CHECK_DEF=$(PLACE_DEF) CHECK_SDC=$$sdc $(OPENROAD) -no_init -exit scripts/check_placed.tcl || exit 1; \
	done

check-placed-bad: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) CHECK_SDC=tests/cases/placed_unmatched.sdc \
	    $(OPENROAD) -no_init -exit scripts/check_placed.tcl

check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(PLACE_DEF)
	mkdir -p $(BUILD)/checks/floorplan_bad
	for case in floorplan_macro_rotated floorplan_pin_moved; do \
	    sed -f tests/cases/$$case.sed $(PLACE_DEF) > $(BUILD)/checks/floorplan_bad/$$case.def; \
	    if cmp -s $(PLACE_DEF) $(BUILD)/checks/floorplan_bad/$$case.def; then echo "$$case matches nothing"; exit 0; fi; \
	    if CHECK_DEF=$(BUILD)/checks/floorplan_bad/$$case.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; \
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
# Continuous integration
# ------------------------------------------------------------------------------
.PHONY: ci
ci:
	bash scripts/ci_checks.sh

.PHONY: clean
clean:
	rm -rf $(BUILD) build/signoff

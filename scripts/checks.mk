# ==============================================================================
# checks.mk : scan shift and spare cell checks on the layout
# ==============================================================================

CHECKS_DIR  ?= $(BUILD)/checks
LAYOUT_DEF  ?= $(PLACE_DEF)
IVERILOG    ?= iverilog
VVP         ?= vvp
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(sort $(wildcard sim/sky130_sram_*.v))

.PHONY: scan-chains scan-chains-bad scan-shift scan-shift-bad spares spares-bad

# ------------------------------------------------------------------------------
# Scan chains: trace and shift
# ------------------------------------------------------------------------------
SCAN_DIR     := $(CHECKS_DIR)/scan
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_bad

# The cell models give each flop 1 ns from clock to output. With none, a
# flop behind a clock gate sees its edge a delta late and takes the new
# value of the flop before it.
SCAN_SIM = $(IVERILOG) -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 -s scan_shift_tb \
               $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) tb/scan_shift_tb.sv

$(SCAN_DIR)/vru.v: $(LAYOUT_DEF) scripts/def_to_verilog.tcl
	mkdir -p $(SCAN_DIR)
	NETLIST_DEF=$< NETLIST_OUT=$@ $(OPENROAD) -no_init -exit scripts/def_to_verilog.tcl > $(SCAN_DIR)/netlist.log 2>&1

$(SCAN_DIR)/chains.args: $(SCAN_DIR)/vru.v scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py $< --csv $(SCAN_DIR)/chains.csv --order $(SCAN_DIR)/vru_scan_chains.csv \
	    --plusargs $@.new | tee $(SCAN_DIR)/chains.log
	mv $@.new $@

scan-chains: $(SCAN_DIR)/chains.args

scan-chains-bad: $(SCAN_DIR)/vru.v
	mkdir -p $(SCAN_BAD_DIR)
	sed -f tests/cases/scan_broken_link.sed $< > $(SCAN_BAD_DIR)/link.v
	if cmp -s $< $(SCAN_BAD_DIR)/link.v; then echo "case scan_broken_link.sed matches nothing"; exit 2; fi
	$(PYTHON) scripts/scan_chains.py $(SCAN_BAD_DIR)/link.v

scan-shift: $(SCAN_DIR)/chains.args tb/scan_shift_tb.sv
	$(SCAN_SIM) -o $(SCAN_DIR)/shift.vvp $(SCAN_DIR)/vru.v > $(SCAN_DIR)/compile.log 2>&1
	$(VVP) -n $(SCAN_DIR)/shift.vvp $$(cat $<) | tee $(SCAN_DIR)/shift.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

scan-shift-bad: $(SCAN_DIR)/chains.args tb/scan_shift_tb.sv
	mkdir -p $(SCAN_BAD_DIR)
	sed -f tests/cases/scan_gate_test_enable_low.sed $(SCAN_DIR)/vru.v > $(SCAN_BAD_DIR)/gate.v
	if cmp -s $(SCAN_DIR)/vru.v $(SCAN_BAD_DIR)/gate.v; then echo "case scan_gate_test_enable_low.sed matches nothing"; exit 2; fi
	$(SCAN_SIM) -o $(SCAN_BAD_DIR)/gate.vvp $(SCAN_BAD_DIR)/gate.v > $(SCAN_BAD_DIR)/compile.log 2>&1
	$(VVP) -n $(SCAN_BAD_DIR)/gate.vvp $$(cat $<) | tee $(SCAN_BAD_DIR)/shift.log
	grep -q '^SCAN PASS' $(SCAN_BAD_DIR)/shift.log

# ------------------------------------------------------------------------------
# Spare cells: reach, area share and map
# ------------------------------------------------------------------------------
SPARE_DIR := $(CHECKS_DIR)/spares
SPARE_MAP := $(SPARE_DIR)/vru_spares.csv

spares: $(LAYOUT_DEF) scripts/spare_distance.py
	mkdir -p $(SPARE_DIR)
	SPARE_DEF=$< SPARE_MAP=$(SPARE_MAP) $(OPENROAD) -python -exit -no_init scripts/spare_distance.py \
	    2>&1 | grep -v -E '^\[INFO|^OpenROAD|^Features|license' | tee $(SPARE_DIR)/spares.log
	grep -q '^SPARES PASS' $(SPARE_DIR)/spares.log

spares-bad: $(LAYOUT_DEF) scripts/spare_distance.py
	mkdir -p $(SPARE_DIR)
	SPARE_DEF=$< HOLE_DEF=$(SPARE_DIR)/mux_hole.def \
	    $(OPENROAD) -no_init -exit tests/cases/spares_mux_hole.tcl > $(SPARE_DIR)/mux_hole.log 2>&1
	SPARE_DEF=$(SPARE_DIR)/mux_hole.def $(OPENROAD) -python -exit -no_init scripts/spare_distance.py \
	    2>&1 | grep -v -E '^\[INFO|^OpenROAD|^Features|license' | tee $(SPARE_DIR)/mux_hole_check.log
	grep -q '^SPARES PASS' $(SPARE_DIR)/mux_hole_check.log

# ------------------------------------------------------------------------------
# Global route overflow
# ------------------------------------------------------------------------------
# The last congestion table of the global route stage must show no overflow
# over the adjusted capacity; the bad case holds a table with three.
GRT_LOG := $(ORFS_HOME)/logs/sky130hd/vru/base/5_1_grt.log

.PHONY: grt-overflow grt-overflow-bad
grt-overflow: $(GRT_DEF)
	$(PYTHON) scripts/grt_overflow.py $(GRT_LOG)

grt-overflow-bad:
	$(PYTHON) scripts/grt_overflow.py tests/cases/grt_overflow_table.txt

# ------------------------------------------------------------------------------
# Log entry read and written at one edge
# ------------------------------------------------------------------------------
# The log wrapper's assertion must stay quiet on a read of another entry and
# fire on a read of the entry that port 0 writes at the same edge.
COLLISION_DIR := $(CHECKS_DIR)/collision
COLLISION_SIM = $(IVERILOG) -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 -s log_collision_tb \
                    $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
                    sim/sky130_sram_1kbyte_1rw1r_32x256_8.v rtl/vru_clock_gate.sv rtl/vru_log_sram.sv \
                    tests/cases/log_collision_tb.sv

.PHONY: log-collision log-collision-bad
log-collision:
	mkdir -p $(COLLISION_DIR)
	$(COLLISION_SIM) -o $(COLLISION_DIR)/collision.vvp > $(COLLISION_DIR)/compile.log 2>&1
	$(VVP) -n $(COLLISION_DIR)/collision.vvp | tee $(COLLISION_DIR)/other_entry.log
	grep -q '^COLLISION RUN END' $(COLLISION_DIR)/other_entry.log
	! grep -q 'read on port 1 at one edge' $(COLLISION_DIR)/other_entry.log

log-collision-bad:
	mkdir -p $(COLLISION_DIR)
	$(COLLISION_SIM) -o $(COLLISION_DIR)/collision.vvp > $(COLLISION_DIR)/compile.log 2>&1
	$(VVP) -n $(COLLISION_DIR)/collision.vvp +same_entry | tee $(COLLISION_DIR)/same_entry.log
	grep -q '^COLLISION RUN END' $(COLLISION_DIR)/same_entry.log
	! grep -q 'read on port 1 at one edge' $(COLLISION_DIR)/same_entry.log

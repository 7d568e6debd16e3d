# ==============================================================================
# backend.mk : clock tree, routing and finishing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The log macros come off the clock before the tree is built and are hung on
# its nearest register leaves afterwards, so that they are clocked with the
# registers beside them and not on a macro tree of their own.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export VRU_SDC               ?= $(SDC_FILE)
export VRU_FUNC_SDC          ?= $(PROJECT_DIR)/constraints/vru_func.sdc
export VRU_SHIFT_SDC         ?= $(PROJECT_DIR)/constraints/vru_shift.sdc

# Macro input pins farther than this from their drivers get a buffer of their
# own beside the macro, against antenna faults at pins without rows nearby.
export MACRO_BUFFER_REACH_UM  = 100

# Port registers must stay within 300 ps of the mean arrival, so the skew is
# bounded well inside that. The slew aim is set at the slow corner, where it
# reads about 1.2 times the typical slew. 0.25 ns gave 202 ps at typical and
# 0.17 ns left one spare flop at 156 ps after routing, so 0.15 ns is aimed at.
# Sink clusters are left to the tree builder: small fixed clusters doubled the
# buffers and added 0.8 ns of latency, which the 5% derate then charges to
# every port path.
export CTS_MAX_SKEW_NS  = 0.15
export CTS_MAX_SLEW_NS  = 0.15

# The tree builder keeps to one family of buffers unless it is given a list.
# The buffer-only tree of the 2.0 base came out 1.3 ns later and twice as
# skewed as a mixed one, which cost setup at ss and hold at ff on the port
# paths, so both levels may use inverters and clock cells too.
CTS_CELLS = $(foreach kind,clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 \
                clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16 \
                buf_1 buf_2 buf_4 buf_8 buf_16 inv_1 inv_2 inv_4 inv_8 inv_16,sky130_fd_sc_hd__$(kind))
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW_NS) -max_slew $(CTS_MAX_SLEW_NS) -apply_ndr root_only \
                  -buf_list {$(CTS_CELLS)}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The setup margin covers what detailed routes add over the global ones: the
# clock-gate enables lost up to 0.35 ns there, and 0.05 ns left one short.
export SETUP_SLACK_MARGIN       = 0.20
export HOLD_SLACK_MARGIN        = 0.10

# Shift-mode hold is repaired with the same margin as functional hold; a
# smaller one left a scan input 17 ps over the uncertainty in the 2.0 base.
export SHIFT_HOLD_SLACK_MARGIN  = 0.10
export TNS_END_PERCENT          = 100

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Capacity cuts by layer, met1 to met5. They are set just before global
# routing, because the placer would read them as well and inflate the cells.
export GRT_LAYER_ADJUSTMENTS = 0.30 0.25 0.10 0.10 0.05
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl

# Antennas are repaired in the hook with a ratio margin, in place of the
# flow's own repair without one.
export SKIP_ANTENNA_REPAIR      = 1
export ANTENNA_ITERATIONS       = 5
export ANTENNA_RATIO_MARGIN     = 30
export POST_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/antennas.tcl

# Slew and capacitance are repaired again after the diodes, with a margin in
# percent of the limit for what the detailed routes add.
export GRT_SLEW_MARGIN = 40
export GRT_CAP_MARGIN  = 40

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL       ?= $(FLOW_DIR)/route.tcl
export POST_FILLCELL_TCL            = $(FLOW_DIR)/fill_cells.tcl

# ------------------------------------------------------------------------------
# Metal fill and final report
# ------------------------------------------------------------------------------
# Extraction for the final timing uses the PDK's rules for the slow and fast
# corners, which track sign-off far better than the platform's pattern file.
export USE_FILL               = 1
export POST_DENSITY_FILL_TCL  = $(FLOW_DIR)/metal_fill.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl
export RCX_RULES_DIR          = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_SLOW         = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST         = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# The platform's layer table has no entry for fill, so the stream would put it
# on wrong layers, and it streams the soft blockages to a layer outside the
# kit. A run-time copy of the technology file mends both; the override keeps
# the platform's setting from replacing it.
KLAYOUT_TECH_STOCK := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
override export KLAYOUT_TECH_FILE := $(abspath $(or $(WORK_HOME),.))/objects/sky130hd_stream.lyt

$(KLAYOUT_TECH_FILE): $(KLAYOUT_TECH_STOCK) $(PROJECT_DIR)/scripts/stream_tech.py
	mkdir -p $(dir $@)
	python3 $(PROJECT_DIR)/scripts/stream_tech.py $< $@

# ==============================================================================
# config.mk : flow settings of the voter and resync unit
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------
export DESIGN_NAME            = vru
export DESIGN_NICKNAME        = vru
export PLATFORM               = sky130hd
export NUM_CORES             ?= 4

# The pins are placed with the floorplan. Keeping the floorplan's variables
# in later stages stops the stock flow from placing them again.
export KEEP_VARS              = 1

export VRU_FUNC_SDC           = $(PROJECT_DIR)/constraints/vru_func.sdc
export SDC_FILE              ?= $(PROJECT_DIR)/flow/vru_flow.sdc

# ------------------------------------------------------------------------------
# Log macros
# ------------------------------------------------------------------------------
# The LEF and Liberty are run-time copies made by scripts/macro_views.py.
SRAM_NAME      = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT       = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO_VIEWS   ?= $(PROJECT_DIR)/build/macros

export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/$(SRAM_NAME).lib
export ADDITIONAL_GDS  = $(SRAM_KIT)/gds/$(SRAM_NAME).gds

# The cell LEF is a run-time copy too: it lists the contact of the set
# flops' SET_B pin that the kit's LEF leaves out, so that the router keeps
# its own contacts clear of it. The override keeps the platform's setting
# from replacing it.
override export SC_LEF := $(MACRO_VIEWS)/sky130_fd_sc_hd_merged.lef

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is recomputed in floorplan.tcl from the netlist's measured
# area; these two only seed the stock initialization that it replaces.
export CORE_UTILIZATION       = 46
export CORE_ASPECT_RATIO      = 1.3
export CORE_MARGIN            = 10
export MACRO_PLACE_HALO       = 4 4

# Core width fixed at RTL freeze. A later RTL change keeps this outline, and
# the floorplan step reports the utilization that it gives.
export FLOORPLAN_CORE_WIDTH_UM = 1860.24

export FLOORPLAN_STRIP_MIN_UM = 220
export FLOORPLAN_GAP_MAX_UM   = 60
export FLOORPLAN_GAP_MIN_UM   = 40

# Row orientations from north to south. The middle row is flipped like the
# north one, so that its write pins leave the corner beside the sequencer
# and face the channel north of it.
export FLOORPLAN_ROW_ORIENTS  = MX MX R0

export FOOTPRINT_TCL          = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL           = $(FLOW_DIR)/pdn_done.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The logic is spread at a low density over the west strip and the
# channels, because at 0.55 it packed into the strip beside the middle macro
# row and its routes overflowed there.
export PLACE_DENSITY          = 0.30
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 0

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/placed.tcl

export SCAN_CHAINS_CLK        = 8
export SCAN_CHAINS_PCLK       = 1

# Spares start from the planned pitch, which the script widens toward their
# area share while the 100 um distance holds.
export SPARE_PITCH_UM         = 90
export SPARE_AREA_PCT         = 3

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = met1
export MAX_ROUTING_LAYER      = met5
export MIN_CLK_ROUTING_LAYER  = met3

# The mouth of the north channel at the middle row's write pins stays over
# the adjusted capacity (signoff/pending), so the router is allowed to end
# there, and detailed routing is judged on its own violations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------
include $(FLOW_DIR)/backend.mk

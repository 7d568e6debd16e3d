# ==============================================================================
# config_vru512.mk : flow settings of the 512-entry derivative
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Log macros
# ------------------------------------------------------------------------------
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# A row of three 32x512 macros leaves no strip, so the macros stand in two
# columns flush with the east edge, two rows to a lane. The outline comes
# from the measured area until it is frozen.
export FLOORPLAN_CORE_WIDTH_UM =

# Each lane's upper row is unflipped and its lower row flipped, so that both
# rows' write pins face the lane's channel between them and the read pins
# face the channels shared with the neighbouring lanes.
export FLOORPLAN_ROW_ORIENTS     = R0 MX R0 MX R0 MX

# Channels between the macro rows, with their share of the height and the
# least that the pins' routes need. The top and bottom channels take pins
# from one side only. Where the rows' allowed positions leave no fit, the
# core may grow by up to twelve placement rows.
export FLOORPLAN_EDGE_CHANNEL_UM     = 38
export FLOORPLAN_EDGE_CHANNEL_MIN_UM = 35
export FLOORPLAN_CHANNEL_MIN_UM      = 55
export FLOORPLAN_GROW_ROWS_MAX       = 12

# The channels' keep-outs reach this far into the strip, where their routes
# fan out.
export FLOORPLAN_CHANNEL_MOUTH_UM    = 40

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The strip is 2.6 times as wide as the base's, and the logic is spread over
# it at a lower density, so that the routes between the lanes and the
# sequencer find tracks. At 0.28 the logic covers about 2.1 mm2, which the
# spare lattice still reaches at its widest pitch. At 0.30 the routes of the
# restart rules' logic left one met2 edge a track over its adjusted capacity
# among the lanes' open-interval start PC nets.
export PLACE_DENSITY = 0.28

# The placer swells cells where the routes would fill 85% of a gcell, not
# 100%. The global route still fills its tightest gcells to 98 to 102% of
# what detailed routing can use, so an aim of 90% left single edges one
# track over their adjusted capacity at places that move with each netlist,
# beside the west pins and the lane 1 stall logic.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# The global router weighs nets by their slack unless told not to. On this
# placement the weighted routes leave one met2 edge a track over its
# adjusted capacity beside the lane 1 stall logic, where routes without
# weights fit (run 78), and the slack that weighting keeps is small against
# the derivative's margin.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 0

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# At a density of 0.30 the cells' pins take about half as many met1 and met2
# tracks per area as in the base, so met1 gives up 25% of its capacity and
# met2 20%, not 30% and 25%.
export GRT_LAYER_ADJUSTMENTS = 0.25 0.20 0.10 0.10 0.05

# Spares
# Repair and clock buffers stand in every channel beside the macro pins, so
# the lattice covers the seven channels and the column gaps as well as the
# strip and the slots. At the widest pitch that keeps the 100 um reach, that
# ground takes a little over 4% of the cell area in clusters.
export SPARE_AREA_MAX_PCT = 5.0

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
# sequencer find tracks. At 0.30 the logic covers about 2.0 mm2, which the
# spare lattice still reaches at its widest pitch.
export PLACE_DENSITY = 0.30

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# The tree builder keeps to one family of buffers unless it is given a list.
# A buffer-only tree of the 2.0 base came out 1.3 ns later and twice as
# skewed as a mixed one, which cost setup at ss and hold at ff on the port
# paths, so the derivative's tree may use inverters and clock cells too.
CTS_CELLS = $(foreach kind,clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 \
                clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16 \
                buf_1 buf_2 buf_4 buf_8 buf_16 inv_1 inv_2 inv_4 inv_8 inv_16,sky130_fd_sc_hd__$(kind))
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW_NS) -max_slew $(CTS_MAX_SLEW_NS) -apply_ndr root_only \
                  -buf_list {$(CTS_CELLS)}

# Shift-mode hold is repaired with the same margin as functional hold; a
# smaller one left a scan input 17 ps over the uncertainty in the 2.0 base.
export SHIFT_HOLD_SLACK_MARGIN = 0.10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# At a density of 0.30 the cells' pins take about half as many met2 tracks
# per area as in the base, so met2 gives up 20% of its capacity, not 25%.
export GRT_LAYER_ADJUSTMENTS = 0.30 0.20 0.10 0.10 0.05

# Spares
# Repair and clock buffers stand in every channel beside the macro pins, so
# the lattice covers the seven channels and the column gaps as well as the
# strip and the slots. At the widest pitch that keeps the 100 um reach, that
# ground takes a little over 4% of the cell area in clusters.
export SPARE_AREA_MAX_PCT = 5.0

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
export FLOORPLAN_EDGE_CHANNEL_UM = 38
export FLOORPLAN_CHANNEL_MIN_UM  = 55

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The strip is 2.6 times as wide as the base's, and the logic is spread over
# it at a lower density, so that the routes between the lanes and the
# sequencer find tracks. At 0.30 the logic covers about 2.0 mm2, which the
# spare lattice still reaches at its widest pitch.
export PLACE_DENSITY = 0.30

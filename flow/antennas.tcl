# ==============================================================================
# antennas.tcl : antenna, slew and hold repair on the global routes
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------
# Diodes load their nets, and setup repair sizes cells down on paths that
# meet, so a few nets end over their slew limit and a few reset paths short
# of hold. Both are mended before detailed routing.
proc repair_on_global_routes {with_hold} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) \
    -match_cell_footprint
  if {$with_hold} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
  }
  detailed_placement
  global_route -end_incremental
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The margin keeps the ratios clear of the limit, because the detailed routes
# grow past the global ones and every later repair costs a detailed route.
# The second round covers the short new antennas of the repair's buffers.
set margin $::env(ANTENNA_RATIO_MARGIN)
repair_antennas -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $margin
repair_on_global_routes 1

repair_antennas -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $margin
repair_on_global_routes 0

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def

# ==============================================================================
# placed.tcl : placed DEF and timing summary
# ==============================================================================

write_def $::env(RESULTS_DIR)/3_place.def

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------
# Setup is read at the slow corner and hold at the fast one, with ideal
# clocks; the constraints carry the derates and uncertainty.
set summary $::env(REPORTS_DIR)/3_placed_timing.rpt
set stall   [get_ports {ret0_stall ret1_stall ret2_stall}]

report_worst_slack -max -digits 3 >  $summary
report_tns         -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns         -min -digits 3 >> $summary

report_checks -path_delay max -corner slow -to $stall -digits 3 \
  -fields {capacitance slew fanout} > $::env(REPORTS_DIR)/3_placed_stall.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/3_placed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/3_placed_hold.rpt

# ==============================================================================
# stage_report.tcl : timing summary of a flow stage
# ==============================================================================

# Slacks are the worst over both corners, and the paths are printed at the
# slow corner for setup and the fast one for hold. The summary holds one
# figure a line, for the run table.
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary [format "%-16s %s"   stage        $stage]
  puts $summary [format "%-16s %.3f" setup_wns_ns [sta::worst_slack -max]]
  puts $summary [format "%-16s %.3f" setup_tns_ns [sta::total_negative_slack -max]]
  puts $summary [format "%-16s %.3f" hold_wns_ns  [sta::worst_slack -min]]
  puts $summary [format "%-16s %.3f" hold_tns_ns  [sta::total_negative_slack -min]]
  close $summary

  set stall [get_ports {ret0_stall ret1_stall ret2_stall}]
  report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 \
    -fields {capacitance slew fanout} > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 \
    > $reports/${stage}_hold.rpt
  report_checks -path_delay max -corner slow -to $stall -digits 3 \
    -fields {capacitance slew fanout} > $reports/${stage}_stall.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  report_design_area > $reports/${stage}_area.rpt
}

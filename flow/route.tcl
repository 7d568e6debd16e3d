# ==============================================================================
# route.tcl : routed DEF and violation count
# ==============================================================================

set markers 0
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report]} {
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
utl::info FLW 50 "Detailed route left $markers violations."

write_def $::env(RESULTS_DIR)/5_2_route.def

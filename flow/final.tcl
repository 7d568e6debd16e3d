# ==============================================================================
# final.tcl : timing on extracted wires at both corners
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# The sign-off constraints replace the flow's, so the stall outputs are
# timed with their own output delay and not with the repair's margin
set ::clock_tree_built 1
source $::env(VRU_FUNC_SDC)

# ------------------------------------------------------------------------------
# Extraction by corner
# ------------------------------------------------------------------------------
# The slow corner takes the PDK's maximum rules and the fast corner its
# minimum ones. The database and DEF are already written, because extraction
# drops the router's patches.
foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

report_stage 6_final

# ==============================================================================
# views_timing.tcl : parasitics and timing model of one corner
# ==============================================================================

set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIB) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The port delays follow the built tree, as in the flow's later stages
set ::clock_tree_built 1
source $::env(VIEW_SDC)

extract_parasitics -ext_model_file $::env(VIEW_RC)
write_spef $folder/vru_$corner.spef
read_spef $folder/vru_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name vru_$corner $folder/vru_$corner.lib

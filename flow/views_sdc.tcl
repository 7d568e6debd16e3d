# ==============================================================================
# views_sdc.tcl : constraints of one mode on the routed block
# ==============================================================================

# Port delays refer to the register whose arrival lies nearest the mean at
# both corners, so both are loaded while the constraints are read.
define_corners slow fast
foreach lib $::env(VIEW_SLOW_LIB) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEW_FAST_LIB) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
source $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)

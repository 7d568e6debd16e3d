# ==============================================================================
# views_abstract.tcl : abstract LEF and netlist of the routed block
# ==============================================================================

foreach lib $::env(VIEW_LIB) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vru.lef

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Cells without a timing view (taps, fill, decap) carry no logic and are left
# out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isCore] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
utl::info FLW 60 "[llength $physical] physical-only masters left out of the netlist."
write_verilog -remove_cells $physical $::env(VIEW_DIR)/vru.v

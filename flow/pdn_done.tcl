# ==============================================================================
# pdn_done.tcl : floorplan DEF and the grid's feed points
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

write_def $::env(RESULTS_DIR)/2_floorplan.def

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
# The supply enters at the ends of the met5 straps on the west and east die
# edges. One point per strap end is written in the form that the sign-off
# configuration takes for its power sources.
set feed [open $::env(RESULTS_DIR)/feed_points.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] == [$die xMin]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {([$box xMin] + 0.8 * $dbu) / $dbu}] $y]
      }
      if {[$box xMax] == [$die xMax]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {([$box xMax] - 0.8 * $dbu) / $dbu}] $y]
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 30 "No met5 strap of $net_name reaches the west or east edge."
  }
  puts $feed "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 31 "$net_name: [llength $points] feed points on the west and east edges."
}
close $feed

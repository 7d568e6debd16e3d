# Turns the lane 1 address macro by 90 degrees in a placed DEF.
# scripts/check_floorplan.tcl must fail on the result.
/u_undo_log\.u_address_log\.g_macro\.u_macro sky130_sram/ {
  /lane\\\[1\\\]/ s/ FS ;$/ W ;/
}

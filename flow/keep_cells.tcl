# ==============================================================================
# keep_cells.tcl : cells without a load that the respin needs
# ==============================================================================
# The APB completion pulse has no load in the base revision, so the flow's
# dead-logic removal would take its synchronizer and edge detector away. The
# respin's clear-on-read flag is built on them from spare cells.

set kept {}
foreach pattern {u_apb_regs.done$* u_apb_regs.u_done_sync.* u_apb_regs.done_previous*} {
  foreach inst [get_cells -quiet $pattern] {
    lappend kept $inst
  }
}
foreach pin [get_pins -quiet -of_objects [get_nets read_complete] -filter "direction == output"] {
  lappend kept [get_cells -of_objects $pin]
}
if {[llength $kept] < 5} {
  error "keep_cells: found [llength $kept] cells of the completion pulse, expected 5"
}
set_dont_touch $kept
puts "keep_cells: [llength $kept] cells of the completion pulse kept"

# ==============================================================================
# cts.tcl : log macro clocks taken off before the tree
# ==============================================================================

set block [ord::get_db_block]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The tree builder would give the log macros a tree of their own, balanced
# apart from the registers. Their clock pins are taken off here and hung on
# the register tree once it stands, so the list is kept for that step.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 40 "[llength $::macro_clock_pins] macro clock pins taken off before the tree."

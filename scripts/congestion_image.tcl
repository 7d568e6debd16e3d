# ==============================================================================
# congestion_image.tcl : global route overflow drawn on the placed cells
# ==============================================================================
# Run as: openroad -no_init -exit scripts/congestion_image.tcl, with
# LAYOUT_DEF, CONGESTION_RPT (the global router's congestion report, in the
# marker format of a DRC report) and LAYOUT_PNG set, and
# QT_QPA_PLATFORM=offscreen where there is no display.

set platform $::env(FLOW_HOME)/platforms/sky130hd
set macros   [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/macros"}]

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $macros/sky130_sram_*.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Each gcell edge over its adjusted capacity is drawn as a hatched box of
# 20 um around it, as blockages are drawn, so that a single edge shows at
# the picture's scale. The boxes exist only in this session.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set half  [expr {10 * $dbu}]
set boxes 0
set handle [open $::env(CONGESTION_RPT)]
while {[gets $handle line] >= 0} {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    odb::dbBlockage_create $block [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr boxes
  }
}
close $handle
puts "$boxes gcell edges over capacity"

save_image -width 1000 \
  -display_option {Nets/* false} \
  -display_option {Tracks/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  $::env(LAYOUT_PNG)

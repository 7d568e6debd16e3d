# ==============================================================================
# spares_mux_hole.tcl : DEF with no mux spare in the middle west strip
# ==============================================================================
# SPARE_DEF=IN.def HOLE_DEF=OUT.def openroad -no_init -exit tests/cases/spares_mux_hole.tcl

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_1rw1r_32x*_8.lef] {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set hole  [list 0 [expr {1000 * $dbu}] [expr {300 * $dbu}] [expr {1300 * $dbu}]]

set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_mux$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $hole x0 y0 x1 y1
  if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  puts "no mux spare in the hole region; the case is no longer a bad input"
  exit 1
}
puts "removed $removed mux spares"
write_def $::env(HOLE_DEF)

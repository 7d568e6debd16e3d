# ==============================================================================
# stall_slack.tcl : stall output slack against the respin margin
# ==============================================================================
# openroad -no_init -exit scripts/stall_slack.tcl, with STALL_NETLIST, STALL_SPEF
# and STALL_SDC set (the routed netlist, its slow-corner parasitics and the
# functional constraints). The specification keeps 1.0 ns of slack on the
# stall outputs at the slow corner for the respin's spare gates.
# SRAM_NAME names the level's log macro, the base's by default.

set margin 1.0

foreach name {STALL_NETLIST STALL_SPEF STALL_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "STALL FAIL: $name names no readable file"
    exit 1
  }
}
set views [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/macros"}]
set sram  [expr {[info exists ::env(SRAM_NAME)] ? $::env(SRAM_NAME) : "sky130_sram_1kbyte_1rw1r_32x256_8"}]

# ------------------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/$sram.lib
read_verilog $::env(STALL_NETLIST)
link_design vru
read_spef $::env(STALL_SPEF)

set ::clock_tree_built 1
source $::env(STALL_SDC)

# ------------------------------------------------------------------------------
# Stall paths
# ------------------------------------------------------------------------------
set stall_ports [get_ports {ret0_stall ret1_stall ret2_stall}]
if {[llength $stall_ports] != 3} {
  puts "STALL FAIL: [llength $stall_ports] stall ports found, 3 expected"
  exit 1
}
report_checks -to $stall_ports -path_delay max -format full_clock_expanded -digits 3

set paths [find_timing_paths -to $stall_ports -path_delay max -group_path_count 3]
if {[llength $paths] == 0} {
  puts "STALL FAIL: no timed path reaches the stall outputs"
  exit 1
}
set worst [get_property [lindex $paths 0] slack]
if {![string is double -strict $worst]} {
  puts "STALL FAIL: the stall paths have no slack ($worst)"
  exit 1
}
if {$worst < $margin} {
  puts [format "STALL FAIL: worst stall slack %.3f ns, under the %.1f ns margin" $worst $margin]
  exit 1
}
puts [format "STALL PASS: worst stall slack %.3f ns at the slow corner, margin %.1f ns" $worst $margin]
exit 0

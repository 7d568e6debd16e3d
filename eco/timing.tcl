# ==============================================================================
# timing.tcl : slack of a revision at one corner
# ==============================================================================
# ECO_NETLIST, ECO_SPEF, ECO_CORNER (ss or ff) and ECO_SDC; one corner a
# session, as at sign-off. SRAM_NAME names the log macro of the level.

set corner $::env(ECO_CORNER)
set views  [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/macros"}]
set sram   [expr {[info exists ::env(SRAM_NAME)] ? $::env(SRAM_NAME) : "sky130_sram_1kbyte_1rw1r_32x256_8"}]
set libs   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib [dict get {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram.lef
read_liberty $libs/$cell_lib
read_liberty $views/$sram.lib
read_verilog $::env(ECO_NETLIST)
link_design vru
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
source $::env(ECO_SDC)

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set stall [get_ports {ret0_stall ret1_stall ret2_stall}]
puts [format "corner     %s" $corner]
puts [format "setup_wns  %.3f" [sta::worst_slack -max]]
puts [format "setup_tns  %.3f" [sta::total_negative_slack -max]]
puts [format "hold_wns   %.3f" [sta::worst_slack -min]]
puts [format "hold_tns   %.3f" [sta::total_negative_slack -min]]
set paths [find_timing_paths -to $stall -path_delay max]
puts [format "stall      %.3f" [get_property [lindex $paths 0] slack]]

report_checks -path_delay max -group_path_count 3 -digits 3 -fields {capacitance slew fanout}
report_checks -path_delay min -group_path_count 3 -digits 3
report_checks -path_delay max -to $stall -digits 3 -fields {capacitance slew fanout}
report_check_types -max_slew -max_capacitance -max_fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ==============================================================================
# synth.tcl : gatesyn synthesis of the vru block
# ==============================================================================
# gatesyn tools/synth.tcl OUT_DIR LOG_DEPTH THREADS SDC RTL_FILES..

lassign $argv out_dir log_depth threads sdc_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The slow corner sets the units, so it is read first and the SRAMs last
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_lef -tech    $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $cell_dir/lef/sky130_fd_sc_hd.lef
read_lef -library $sram_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef -library $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Plain rising-edge flops only, so that each has a scan twin for the swap
# after the floorplan; no latches, probes, power-domain or delay cells
set_dont_use {
    sky130_fd_sc_hd__probe_p_*     sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*          sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*          sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dfrtn_*       sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__dfrbp_*       sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dlx*          sky130_fd_sc_hd__dlrt*
    sky130_fd_sc_hd__dlrb*         sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__dlygate*      sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set_thread_count $threads

# Registers keep their names and are never merged or dropped as constant,
# so that the equivalence check and sign-off pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top vru -parameter LOG_DEPTH=$log_depth {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The instantiated clock gates stay as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/vru.v
report_results                           > $out_dir/results.rpt
report_cell_usage -flat                  > $out_dir/cells.rpt
report_design_area                       > $out_dir/area.rpt
report_checks -path_count 20             > $out_dir/paths.rpt
report_checks -to [get_ports ret?_stall] > $out_dir/stall.rpt

# ==============================================================================
# vru_shift.sdc : scan shift, both clocks from the tester
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 50.000 [get_ports clk]
create_clock -name pclk -period 50.000 [get_ports pclk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The flow reads this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The log macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Every flop takes its scan input, the clock gates are open, and the resets
# bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell   -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load           0.020                                   [all_outputs]
set_max_transition 1.5                                     [current_design]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# clk: retire, stall, restore, status and chains 0 to 7
# ------------------------------------------------------------------------------
set clk_inputs [get_ports {ret?_valid ret?_pc ret?_rd ret?_result ret?_st_addr ret?_st_data ret?_st_mask ret?_old ret?_io
                           restore?_ready
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {ret?_stall
                            restore?_op restore?_addr restore?_data restore?_mask
                            irq reset_req
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$clk_outside -max 20.0 $clk_inputs
set_input_delay  {*}$clk_outside -min  0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 20.0 $clk_outputs
set_output_delay {*}$clk_outside -min  0.0 $clk_outputs

# ------------------------------------------------------------------------------
# pclk: APB and chain 8
# ------------------------------------------------------------------------------
set pclk_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[8]}]
set pclk_outputs [get_ports {apb_prdata apb_pready apb_pslverr scan_out[8]}]

set_input_delay  {*}$pclk_outside -max 20.0 $pclk_inputs
set_input_delay  {*}$pclk_outside -min  0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 20.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min  0.0 $pclk_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# With the synchronizers bypassed both resets reach every flop directly, and
# the tester holds them inactive while it shifts. Bound them to one core period
# and drop hold, because no clock launches them.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold                       -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------
# No chain crosses between the two clocks, which the tester drives apart. The
# functional crossings keep the bound of functional mode, without hold.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

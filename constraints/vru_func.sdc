# ==============================================================================
# vru_func.sdc : functional mode, both clocks at speed
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 13.333 [get_ports clk]
create_clock -name pclk -period 40.000 [get_ports pclk]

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
# Scan shift, the clock gates' test enable and the reset synchronizer bypass
# are all off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The scan inputs carry nothing in this mode and are held low, so that the
# first flop of each chain is timed in shift mode only
set_case_analysis 0 [get_ports scan_in]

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
# clk: retire, stall, restore and status
# ------------------------------------------------------------------------------
set retire_inputs   [get_ports {ret?_valid ret?_pc ret?_rd ret?_result ret?_st_addr ret?_st_data ret?_st_mask ret?_old ret?_io}]
set stall_outputs   [get_ports ret?_stall]
set restore_inputs  [get_ports restore?_ready]
set restore_outputs [get_ports {restore?_op restore?_addr restore?_data restore?_mask}]
set status_outputs  [get_ports {irq reset_req}]

set_input_delay  {*}$clk_outside -max 5.3 $retire_inputs
set_input_delay  {*}$clk_outside -min 0.0 $retire_inputs
set_output_delay {*}$clk_outside -max 3.3 $stall_outputs
set_output_delay {*}$clk_outside -min 0.0 $stall_outputs

set_input_delay  {*}$clk_outside -max 6.0 $restore_inputs
set_input_delay  {*}$clk_outside -min 0.0 $restore_inputs
set_output_delay {*}$clk_outside -max 6.0 $restore_outputs
set_output_delay {*}$clk_outside -min 0.0 $restore_outputs

set_output_delay {*}$clk_outside -max 5.3 $status_outputs
set_output_delay {*}$clk_outside -min 0.0 $status_outputs

# ------------------------------------------------------------------------------
# pclk: APB
# ------------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_outside -max 20.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min  0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 20.0 $apb_outputs
set_output_delay {*}$pclk_outside -min  0.0 $apb_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both resets assert asynchronously and reach only their reset synchronizers.
# Bound them to one core period and drop hold, because no clock launches them.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold                       -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------
# The APB handshake crosses through two-flop synchronizers, and its held address,
# data and read words are sampled only after the synchronized request or
# acknowledge. Bound each way to one core period so that every bit of a word
# lands before that, and drop hold, because the clocks are asynchronous.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

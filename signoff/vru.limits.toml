# Voter and resync unit: limits from the specification

kind = "block"
kit = "sky130hd"

# Planned size about 32,000 cells; ceiling at twice the estimate
cells = 64000

[limits]
ir_drop_pct = 3

# Crossings and asynchronous inputs: one core-clock period
[timing]
max_delay_ns = 13.333

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Port budgets, functional mode
[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 3.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "restore*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.3]
load_ff = 20

[[timing.port]]
name = "reset_req"
modes = ["func"]
output_ns = [0.0, 5.3]
load_ff = 20

# Port budgets, scan shift: tester timing of 20 ns each way in a 50 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Power and drop at the slow corner, 6 mW per SRAM (an estimate)
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Power on the sustained workload at ss, at least 15% below the
# 113.8 mW of run 43, with the same 6 mW added for each SRAM
[[goal]]
figure = "power_mw"
max = 96.7

# Sustained retirement: one per core per cycle
[[goal]]
figure = "bench_retire_per_kcycle"
min = 1000

[[goal]]
figure = "bench_vote_latency_cycles"
max = 5

# Recovery bounds, scaled from a log depth of 256
[[goal]]
figure = "minority_resync_cycles_at_256"
value = "bench_minority_resync_cycles * 256 / bench_log_depth"
max = 560

[[goal]]
figure = "full_rollback_cycles_at_256"
value = "bench_full_rollback_cycles * 256 / bench_log_depth"
max = 270

# Outline fixed at RTL freeze: 46% utilization at 1.3:1 gives a core of
# 1,860.24 x 2,418.08 um and a die of 1,880.48 x 2,439.84 um (4.588 mm2)
[[goal]]
figure = "die_area_um2"
min = 4500000
max = 4680000

# ==============================================================================
# vru.toml : sign-off configuration of the voter and resync unit
# ==============================================================================

include = "signoff/vru.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/vru/synth/vru.v"
def   = "build/vru/final/vru.def"
gds   = "build/vru/final/vru.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vru_shift.sdc"]

# ------------------------------------------------------------------------------
# Log macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ------------------------------------------------------------------------------
# Clock and reset drivers
# ------------------------------------------------------------------------------
# The locked port entries name no driver for the clocks and resets in
# functional mode; the SDC gives them the same buffer as every other input.
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn"]
modes  = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

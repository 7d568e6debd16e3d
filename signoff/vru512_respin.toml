# ==============================================================================
# vru512_respin.toml : sign-off configuration of the derivative's respin
# ==============================================================================

# Each revision's own file holds its frozen li1 exceptions
include  = ["signoff/vru512.limits.toml", "signoff/vru512_power.toml", "signoff/vru512_respin_$variant.toml"]
name     = "vru512_respin-$variant"
design   = "$respin/$variant/design.json"
patience = 3

# Revision a holds respin (a) on the 512-entry derivative
[vars]
variant = "a"
respin  = "build/vru512/respin"
base    = "build/vru512/final"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# synth is the patched RTL synthesized again, against which the changed
# layout is proved
[files]
synth = "$respin/eco/$variant/synth/vru.v"
def   = "$respin/eco/$variant/vru.def"
gds   = "$respin/eco/$variant/vru.gds"

# ------------------------------------------------------------------------------
# Frozen base layout
# ------------------------------------------------------------------------------
# Only wires and vias from met1 up may change; the spares that the changes
# rewire keep their places and masks. The start is the base DEF, because the
# sign-off tools read no database of the router's newer schema.
[frozen]
start  = "$base/vru.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["li1"]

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
# The flow's run-time LEF adds antenna gate areas to the macro's inputs, so
# that the router protects the nets into them.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ------------------------------------------------------------------------------
# Clock and reset drivers
# ------------------------------------------------------------------------------
# The locked port entries name no driver for the clocks and resets in
# functional mode; the SDC gives them the same buffer as every other input.
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn"]
modes  = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_en gates at the chain ends are added by the flow after synthesis"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.done"]
reason = "four-phase handshake of the APB bridge, each level through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_address", "u_apb_regs.held_wdata", "u_apb_regs.held_write"]
reason = "held stable by the APB side while the request is high; the core side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_rdata", "u_apb_regs.held_error"]
reason = "held by the core side from the access until the request falls; the APB side reads them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "presetn"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_reset.second_stage"]
reason = "the synchronized core reset tells the APB side that the core domain is in reset, through a two-flop synchronizer"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned and no register has writable bits above 15"

# ------------------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------------------
# The macros' Liberty gives the address and write-mask pins a 0.04 ns slew
# limit that no driver of the cell library meets; they are held to the SDC's
# transition limit instead, and the macro samples them at its clock edge.
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the macro's 0.04 ns slew limit on address and mask pins is met by no cell of the library"

# ==============================================================================
# vru512_respin_rtl.toml : function checks of the derivative's patched RTL
# ==============================================================================
# The design description is written with the patched copy of respin (a) by
# scripts/bench_respin.sh a. Only lock, design, bench and mutants are
# run with it.

include  = "signoff/vru512.limits.toml"
name     = "vru512_respin_rtl-$revision"
design   = "build/vru512/respin/$revision/design.json"
patience = 3

[vars]
revision = "a"

# ------------------------------------------------------------------------------
# Log macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_en gates at the chain ends are added by the flow after synthesis"

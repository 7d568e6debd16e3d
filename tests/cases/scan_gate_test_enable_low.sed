# ==============================================================================
# scan_gate_test_enable_low.sed : clock gate with its test enable tied low
# ==============================================================================
# The 32 flops behind this gate stop shifting, so their chain loses its data.
/g_lane\[0\]\.u_shadow\.g_register\[10\]\.u_clock_gate\.u_gate /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/

# ==============================================================================
# vru_flow.sdc : functional constraints with the stall margin, for the flow
# ==============================================================================

source $::env(VRU_FUNC_SDC)

# ------------------------------------------------------------------------------
# Stall margin
# ------------------------------------------------------------------------------
# The stall outputs keep 1.0 ns of slack for the respin's spare gates, so the
# flow times them against an output delay 1.0 ns longer than the budget.
# Sign-off reads constraints/vru_func.sdc alone.
set_output_delay {*}[at_mean_arrival clk] -max 4.3 [get_ports {ret0_stall ret1_stall ret2_stall}]

# Functional constraints with the stall outputs due 3 ns earlier than their
# budget; the stall slack check must fail on them.
source constraints/vru_func.sdc
set_output_delay {*}[at_mean_arrival clk] -max 6.3 [get_ports {ret0_stall ret1_stall ret2_stall}]

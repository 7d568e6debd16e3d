# Functional constraints with one line that names a port the block lacks;
# the placed-design check must fail on it.
source constraints/vru_func.sdc
set_input_delay 1.0 -clock clk [get_ports ret3_valid]

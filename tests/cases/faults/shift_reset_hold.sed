# Deliberate test damage of the top's shift constraints: the resets' least
# input delay is lowered to -80 ps against scan_clk. The clean layout of run
# flow-modes-2 meets their shift hold by 60.4 ps at the fast corner and by
# 134.9 ps at the slow one, so only the fast corner must fail.
/^set_input_delay {\*}\$shift -min 0 \[all_inputs -no_clocks\]$/a set_input_delay {*}$shift -min -80 [get_ports {rst_n ctl_rst_n}]

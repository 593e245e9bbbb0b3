# Deliberate test damage of the top's shift constraints: the resets' least
# input delay is lowered to -80 ps against scan_clk. The clean layouts met
# their shift hold by 60.4 ps (flow-modes-2) and 34.1 ps (release 1.1
# candidate) at the fast corner, so the fast corner must fail; the slow
# corner may fail too.
/^set_input_delay {\*}\$shift -min 0 \[all_inputs -no_clocks\]$/a set_input_delay {*}$shift -min -80 [get_ports {rst_n ctl_rst_n}]

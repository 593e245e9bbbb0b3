# Deliberate test damage of the slice constraints: one output loses its
# delay, and one line names a port that does not exist.
/^spine_outputs \[get_ports in_credit\]/d
$a set_output_delay 100 -clock clk [get_ports no_such_port]

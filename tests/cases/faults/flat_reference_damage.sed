# the core clock's port delays counted from the test clock mux at the clock root, not from a port register
/-clock \[get_clocks {clk}\]/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_clocks.u_test_mux.u_mux\/Y}]/

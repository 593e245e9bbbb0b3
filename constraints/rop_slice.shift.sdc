# rop_slice, scan shift mode (ps, fF)

# scan clock, which the top selects onto port clk
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the top holds test_mode high. The slice reads it nowhere, and
# its clock gates open on scan_en.
set_case_analysis 1 [get_ports test_mode]

# every port is wired to the spine stop of the slice's column
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port takes 4 ns outside the slice while shifting.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

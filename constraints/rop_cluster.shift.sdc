# rop_cluster, scan shift mode (ps, fF)

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Shift mode: test_mode selects scan_clk at the root and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories inside the slices have a typical view only. They are seen here
# only when the slices are timed flat, and then take twice the derate.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# drivers and loads outside the cluster
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid res_data[*] res_addr[*]}]

# Every port takes 4 ns outside the cluster while shifting, clk included,
# which the root mux leaves unused.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

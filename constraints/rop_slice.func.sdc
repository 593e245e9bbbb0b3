# rop_slice, functional mode (ps, fF)

# core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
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
# Test is off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# every port is wired to the spine stop of the slice's column
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# A spine-stop register, the spine wire and the slice's port register share
# one period. Inputs leave 318.7 ps inside the slice, outputs 378.7 ps.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set spine_in_max 400
set spine_in_min 20
set spine_out_max 340
set spine_out_min 0

proc spine_inputs {ports} {
  global spine spine_in_max spine_in_min
  set_input_delay {*}$spine -max $spine_in_max $ports
  set_input_delay {*}$spine -min $spine_in_min $ports
}
proc spine_outputs {ports} {
  global spine spine_out_max spine_out_min
  set_output_delay {*}$spine -max $spine_out_max $ports
  set_output_delay {*}$spine -min $spine_out_min $ports
}

# beats and credits
spine_inputs [get_ports {in_valid in_beat[*]}]
spine_outputs [get_ports in_credit]

# requests and credit returns
spine_inputs [get_ports req_ready]
spine_outputs [get_ports {req_valid req_slot[*] req_done[*]}]

# resolved beats
spine_inputs [get_ports res_ready]
spine_outputs [get_ports {res_valid res_data[*] res_row[*] res_half res_last}]

# configuration writes and status
spine_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
spine_outputs [get_ports {stat_dropped stat_discarded}]

# reset and test
spine_inputs [get_ports {test_mode scan_en scan_in[*]}]
spine_outputs [get_ports {scan_out[*]}]

# The root clock gate takes rst_n into its enable, and the gate sits at the
# clock entry, about 250 ps ahead of the registers. The top drives rst_n from
# a register at this pin, so it gets a tighter budget than the other inputs.
set_input_delay {*}$spine -max 200 [get_ports rst_n]
set_input_delay {*}$spine -min $spine_in_min [get_ports rst_n]

# rop_cluster, functional mode (ps, fF)

# core clock
create_clock -name clk -period 740.7 [get_ports clk]

# control clock gate, by its instance name
set ctl_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[string match *u_ctl_gate* [get_full_name $cell]]} { lappend ctl_gate $cell }
}
if {[llength $ctl_gate] != 1} { error "rop_cluster.func.sdc: [llength $ctl_gate] control clock gates, not one" }
# Control clock: the clock gate on the core root opens every second cycle, so
# ctl_clk rises on every second rising edge of clk and is timed with it.
create_generated_clock -name ctl_clk -master_clock clk -edges {1 2 5} \
  -source [get_pins -of_objects $ctl_gate -filter "lib_pin_name == CLK"] \
  [get_pins -of_objects $ctl_gate -filter "lib_pin_name == GCLK"]

set_clock_uncertainty -setup 22 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Scan and test are off in functional mode: test_mode selects clk at the root.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets flow_scan_free and leaves scan_en free, so that the
# shift paths get hold repair at the core clock as well.
if {![info exists ::flow_scan_free]} {
  # Scan is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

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
# the crossbar is farther off
set_load 10 [get_ports {res_valid res_data[*] res_addr[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

proc core_inputs {ports budget} {
  global core
  set_input_delay {*}$core -max $budget $ports
  set_input_delay {*}$core -min 0 $ports
}
proc core_outputs {ports budget} {
  global core
  set_output_delay {*}$core -max $budget $ports
  set_output_delay {*}$core -min 0 $ports
}

# fragment ports, west, shader next door
core_inputs [get_ports {frag0_valid frag0_data[*] frag1_valid frag1_data[*]}] 335
core_outputs [get_ports {frag0_ready frag1_ready}] 335

# request port, west
core_inputs [get_ports req_ready] 370
core_outputs [get_ports {req_valid req_data[*]}] 370

# resolved-pixel port, east
core_inputs [get_ports res_ready] 400
core_outputs [get_ports {res_valid res_data[*] res_addr[*]}] 400

# AXI4-Lite control port, south, on the control clock
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
  axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$control -max 600 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 600 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# Control-clock phase, south, a core-clock register. The AXI master samples
# it on the core clock beside the control port, a neighbour like the source of
# the request port, so it takes that port's budget: 370 ps outside leaves
# 349 ps inside for the register and the port buffer, which need about 130.
core_outputs [get_ports ctl_phase] 370

# Resets are asynchronous and reach only their two-stage synchronizers. The
# core clock gives them a start for the bound.
set resets [get_ports {rst_n ctl_rst_n}]
set_input_delay -clock clk 0 $resets
# Asynchronous resets: at most one core period, whatever the clock tree.
set_max_delay 740.7 -ignore_clock_latency -from $resets
# Asynchronous resets: no hold check, since a synchronizer may take the edge
# in either cycle.
set_false_path -hold -from $resets

# Scan ports carry nothing in functional mode, where the tester holds them.
# They keep a bound of 100 ps outside the block, so that the first flop of a
# chain may sit anywhere along the spine.
core_inputs [get_ports {scan_clk scan_in[*] slice_scan_in[*]}] 100
core_outputs [get_ports {scan_out[*] slice_scan_out[*]}] 100
# Lockup latches stand in front of each slice's scan inputs. They open on the
# falling edge, so the paths from them into the slices start half a period
# late. They matter only while shifting, which the shift mode times at 10 ns;
# here they take two core cycles, with the hold check kept at the launching
# edge. No register or output of a slice depends on its scan_in while scan_en
# is 0: the slice's equivalence proof (make equiv-slice, step synth_layout)
# holds scan_en alone and leaves scan_in free, and make equiv-fault-scan sees
# that step fail on a netlist whose scan_in feeds a flop.
# slice_scan_out needs no exception: its gate at the last lockup latch holds
# it at 0 while scan_en is 0.
set scan_hops [get_pins -quiet u_slice*/scan_in[*]]
if {[llength $scan_hops]} {
  set_multicycle_path 2 -setup -to $scan_hops
  set_multicycle_path 1 -hold -to $scan_hops
}

# test_mode and scan_en are static outside shift. Where the flow leaves
# scan_en free, its buffer tree to every scan flop gets the whole period.
core_inputs [get_ports {test_mode scan_en}] 0

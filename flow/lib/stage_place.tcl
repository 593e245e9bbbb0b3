# Placement: a first spread, scan chains by place, then timing-driven
# placement, spare-cell islands and repair at both corners

flow_load $flow_build/3_pdn.odb
flow_constraints
flow_layers
flow_dont_use

global_placement -density $block_place_density

set record [open $flow_reports/scan_chains.txt w]
set port_edge top
if {[info exists block_scan_port_edge]} { set port_edge $block_scan_port_edge }
set lengths [scan_stitch $block_scan_chains $block_scan_in $block_scan_out $block_port_buffer $block_sync_first_stage \
  $record $port_edge]
close $record
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: %d chains of %d to %d flops, spread %.2f%%" [llength $lengths] $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}]]

flow_buffer_ports $block_port_buffer $block_clock_port
flow_group_port_buffers
# the scan output buffers are made by database edits, after the grid's connections
global_connect

global_placement -timing_driven -incremental -density $block_place_density
# spare-cell islands, before legalization moves the cells around them
source flow/lib/spares.tcl
flow_hold_input_buffers $block_clock_port
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $block_setup_margin
detailed_placement
improve_placement
check_placement

# Shift mode is timed for the report alone. With ideal clocks its 10 ns
# asks nothing of setup, and hold is not repaired before the tree.
flow_constraints 0 {func shift}
estimate_parasitics -placement
report_stage 4_place
flow_save 4_place

# Routing: global routes, repair on their wires, then detailed routes

flow_load $flow_build/5_cts.odb
flow_constraints 1 {func shift}
flow_layers
flow_dont_use

set_global_routing_layer_adjustment $block_signal_layers $block_route_adjustment
file delete -force $flow_reports/6_route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $flow_reports/6_route_congestion.rpt
set overflow 0
if {[file exists $flow_reports/6_route_congestion.rpt]} {
  set channel [open $flow_reports/6_route_congestion.rpt r]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "route: $overflow gcell edges over their capacity after global routing"
estimate_parasitics -global_routing
report_stage 6_1_grt
foreach repair $block_route_repairs {
  switch $repair {
    setup { repair_timing -setup -setup_margin $block_setup_margin }
    hold { flow_repair_hold }
    design { repair_design }
    default { error "route: unknown repair $repair" }
  }
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Signal wires stay off M1. An M1 wire that crosses a cell's pin at its V0
# breaks the kit's rule V0.M1.AUX.3, which the router does not know.
lassign [split $block_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_reports/6_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 0
check_placement
report_stage 6_route
flow_save 6_route

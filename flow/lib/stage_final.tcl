# Final database: fill on the routed layout, then the netlist and the file
# list that the GDS stream reads. Its parasitics, resolved constraints and
# timing report follow in stages of their own (timing, final_report).

flow_load $flow_build/$::env(FINAL_FROM).odb
flow_layers

# fill every gap in the rows; the taps stay where they are
filler_placement -prefix FILL_ $kit_fill_cells
global_connect
check_placement

flow_save 6_final

# netlist without the cells that have no timing view
write_verilog -remove_cells [concat $kit_tap $kit_fill_cells] $flow_build/6_final.v.tmp
file rename -force $flow_build/6_final.v.tmp $flow_build/6_final.v

# files of the GDS stream: layer map, LEFs and cell layouts, black boxes
set channel [open $flow_build/6_final.stream w]
puts $channel "layers $kit_layer_map"
puts $channel "lef $kit_tech_lef"
foreach lef [kit_cell_lefs] { puts $channel "lef $lef" }
foreach macro $block_macros { puts $channel "lef [kit_macro_lef $macro]" }
foreach gds [kit_cell_gds] { puts $channel "gds $gds" }
foreach macro $block_macros {
  set gds [kit_macro_gds $macro]
  if {$gds ne ""} { puts $channel "gds $gds" }
}
foreach pattern $kit_gds_black_boxes { puts $channel "black_box $pattern" }
close $channel

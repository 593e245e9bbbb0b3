# Floorplan: die, macros, ports and taps, then scan flops

flow_load $flow_build/1_synth.v
flow_constraints
flow_dont_use

source flow/$::env(LEVEL)/floorplan.tcl
flow_layers
scan_swap $block_scan_enable
scan_open_gates $block_scan_enable

report_stage 2_floorplan 0
flow_save 2_floorplan

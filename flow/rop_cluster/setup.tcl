# rop_cluster: settings of the top level, by stage

set block_top    rop_cluster
set block_sdc    constraints/rop_cluster.func.sdc
set block_macros {rop_slice}

# synthesis
set block_clock_gate ICGx2_ASAP7_75t_R
set block_synth_leak_price 0.04

# floorplan
# The spine carries about 1,070 horizontal wires: two fragment lanes of about
# 190 bits, the 512-bit resolve bus with its address, the two request slots,
# configuration, credits and status. They get half of the M4 and M6 tracks,
# which leaves the other half to local wiring and the grid.
set block_slice        rop_slice
set block_margin       5.0
set block_channel      8.0
set block_spine_wires  1070
set block_spine_layers {M4 M6}
set block_spine_share  0.5
set block_macro_halo   2.16
set block_tap_distance 25
set block_clock_port   clk

# pins
set block_pin_layers_horizontal {M4 M6}
set block_pin_layers_vertical   {M3 M5}
set block_south_pin_span 20.0

# power grid: bumps on M9, no supply pins
set block_supply_volts 0.7
set block_bump_pitch   50.0
set block_bump_pad     16.0
set block_bump_step    6.0

# routing layers: M7 is the only one over the slices, M8 and M9 carry power
set block_signal_layers M2-M7
set block_clock_layers  M4-M7

# scan
set block_scan_chains 8
set block_scan_enable scan_en
set block_scan_in     scan_in
set block_scan_out    scan_out

# placement
set block_place_density 0.55
set block_hold_margin   10
set block_setup_margin  0
set block_port_buffer BUFx2_ASAP7_75t_R
set block_sync_first_stage *first_stage*

# clock tree: a buffer at the clock pin drives the trunk to the root mux in the
# middle of the spine, and the tree spreads from there
set block_clock_entry_buffer BUFx12f_ASAP7_75t_L
set block_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set block_clock_root_buffer BUFx16f_ASAP7_75t_L

# routing
set block_route_adjustment 0.25

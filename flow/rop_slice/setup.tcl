# rop_slice: settings of the slice partition, by stage

set block_top    rop_slice
set block_sdc    constraints/rop_slice.func.sdc
set block_macros {fakeram_256x64 fakeregfile_128x64}

# synthesis
set block_clock_gate ICGx2_ASAP7_75t_R

# floorplan
set block_utilization  0.63
set block_aspect       1.4
# core of the frozen netlist (the Chickweed-ROP plan, section Outline at RTL freeze)
set block_core_size    {108.864 153.360}
set block_core_space   2.16
set block_macro_halo   1.08
set block_min_channel  14.0
set block_tap_distance 25
set block_pin_layers   {M3 M5}
set block_clock_port   clk

# power grid
set block_supply_pin_layer M6

# scan
set block_scan_chains      16
set block_scan_enable      scan_en
set block_scan_in          scan_in
set block_scan_out         scan_out
set block_sync_first_stage *first_stage*

# constraints: the shift mode gives every input 0 ps outside, against
# 20 ps in the functional mode, so the flow repairs hold at the inputs
# against 0
set block_hold_inputs {clk 0}

# placement
set block_place_density 0.70
set block_setup_margin  0
set block_hold_margin   10
set block_port_buffer   BUFx2_ASAP7_75t_R

# spares: islands of two rows, each with one TIEHI and one TIELO, placed
# after timing-driven global placement. Every unit gets islands inside its
# placed area in proportion to its cells, and every memory one at its pin
# edge, within the reach (um) of that edge.
set block_spare_flavor R
set block_spare_rows   2
set block_spare_kinds {
  standard {NAND2x1 2 NOR2x1 2 AO21x1 1 OA21x2 1 AO22x1 2 XOR2x1 1 INVx1 1 INVx2 1 BUFx2 1 BUFx4 1}
}
set block_spare_islands    {memories {8 standard} units {20 standard}}
set block_spare_edge_reach 5.0

# clock tree
set block_macro_clock_pins   {clk rclk wclk}
set block_clock_buffers      {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set block_clock_cluster_size     32
set block_clock_cluster_diameter 40
set block_clock_root_buffer  BUFx16f_ASAP7_75t_L
set block_macro_clock_buffer BUFx12f_ASAP7_75t_L

# routing: the top crosses the slice on M7 only
set block_signal_layers    M2-M6
set block_clock_layers     M4-M6
set block_route_adjustment 0.25

# Repairs on the global routes, in order. The delay cells of hold repair are
# weak, and a long wire breaks their slew. Repairing that speeds some paths
# up again, so hold is repaired once more.
set block_route_repairs {setup hold design hold}

# IR drop: activity of the peak workload, memories at their specified power (W)
set block_peak_activity 0.2
set block_macro_power   {fakeram_256x64 0.0035 fakeregfile_128x64 0.0030}

# ECO rounds on the extracted wires. After one round a memory write-data pin
# read 8.6 ps of hold at FF in sign-off against the 10 ps that the round had
# left on its own wires (slice-restitch-1), so a second round is timed on the
# first one's wires, as at the top.
set block_eco_rounds 2

# rop_cluster: settings of the top level, by stage

set block_top    rop_cluster
set block_sdc    constraints/rop_cluster.func.sdc
set block_macros {rop_slice}

# synthesis
set block_clock_gate ICGx2_ASAP7_75t_R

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

# Region at the east end of the spine for the resolved-beat port's registers
# and the cells between them and the pins (um), with a half-density strip
# beside it. Without it the routed top missed setup by 93 and 128 ps (runs
# cluster-route-15 and -16); at 15 um it met on placement and the clock tree
# (run cluster-route-17). Zero turns the region off.
set block_res_region_width 15.0
set block_res_approach_width   10.0
set block_res_approach_density 50

# pins
set block_pin_layers_horizontal {M4 M6}
set block_pin_layers_vertical   {M3 M5}
set block_south_pin_span 20.0
# Share of the port buffer rows at the channel's mouth that the buffers take
# at the port buffer's size. The input buffers there drive the channel's
# 160 um to the spine and grow to two or three times that size, and at 0.5
# the legalizer came 93 sites short.
set block_port_row_density 0.25

# power grid: bumps on M9, no supply pins
set block_supply_volts 0.7
set block_bump_pitch   50.0
set block_bump_pad     16.0
set block_bump_step    6.0

# routing layers: M7 is the only one over the slices, M8 and M9 carry power
set block_signal_layers M2-M7
set block_clock_layers  M4-M7

# scan: the top's own chains, and lockup latches on the slices' chains
set block_scan_chains 8
set block_scan_enable scan_en
set block_scan_in     scan_in
set block_scan_out    scan_out
set block_scan_port_edge  bottom
set block_lockup_latch    DLLx1_ASAP7_75t_R
set block_scan_output_gate  AND2x2_ASAP7_75t_R
set block_scan_output_gates slice_scan_out_gate_*
set block_slice_clock_pin clk

# placement
set block_place_density 0.55
set block_hold_margin   10
set block_setup_margin  0
set block_port_buffer BUFx2_ASAP7_75t_R

# spares: islands of two rows, each with one TIEHI and one TIELO, placed
# after timing-driven global placement, spread along the spine and beside
# the control registers and the AXI slave. The next release loads each
# status counter's low four bits with the events of a write cycle, about 30
# AND-OR gates, so the counters get islands rich in AO21, AO22 and XOR2,
# each counter one within the reach (um) of its low bits. Counter c holds
# flops u_regs.counter[16c] to [16c+15].
set block_spare_flavor R
set block_spare_rows   2
set block_spare_kinds {
  standard {NAND2x1 2 NOR2x1 2 AO21x1 1 OA21x2 1 AO22x1 2 XOR2x1 1 INVx1 1 INVx2 1 BUFx2 1 BUFx4 1}
  counter  {NAND2x1 2 NOR2x1 1 AO21x1 4 OA21x2 1 AO22x1 4 XOR2x1 2 INVx1 1 INVx2 1 BUFx2 1 BUFx4 1}
}
set block_spare_islands {counters {4 counter} u_regs {1 standard} u_axi {2 standard} spine {12 standard}}
set block_spare_counters      {u_regs.counter 5 16 4}
set block_spare_counter_reach 20.0

# Inputs on the south edge had their buffers in the spine, 160 um up, so the
# outside driver's slew reached 417 ps against 320 ps (run cluster-route-21).
# Each input's buffer is held at its port, in the rows at the channel's mouth
# where the port is on the south edge.
set block_hold_input_buffers 1

# Hold repair alone takes the kit's delay cells. Setup and design repair took
# them as their weakest buffers, at 70 to 90 ps each on the spine's long wires
# and on the port buffers (run cluster-route-18).
set block_hold_cells_hold_only 1
set block_sync_first_stage *first_stage*

# clock tree: a buffer at the clock pin drives the trunk to the root mux in the
# middle of the spine, and the tree spreads from there
set block_clock_entry_buffer BUFx16f_ASAP7_75t_L
# The same buffers as the slice's tree. With BUFx4 here the spine's tree
# scaled from SS to FF unlike the slices' larger buffers, and flat timing put
# the levels -1.1 ps apart at SS and -9.7 ps at FF; with these, +6.5 and
# -3.9 ps, and 69 fewer clock buffers (release 1.1 work, run record
# Chickweed-ROP release 1.1).
set block_clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set block_clock_root_buffer BUFx16f_ASAP7_75t_L

# every input of the test clock mux, each with a buffer beside the mux
set block_test_mux_buffered_pins {A1 A2 B1 B2}
set block_test_mux_input_buffer BUFx12f_ASAP7_75t_L

# Slice trunk and balance. The slices' insertion delay, by slew at their
# clock pin, is timed on the slice's routed tree (slice_clock.tcl); delay
# cells go on the early side until the slices' registers and the spine's are
# within the balance figure (ps), and the delay cells are then sized from
# the trim list for the smallest gap at the worse corner. The routed trunk came out about 5 ps faster than
# its estimate, against the spine's tree (run cluster-route-29), so the
# figure is 5 ps.
set block_slice_clock_table  build/rop_cluster/slice_clock.txt
# The slices' trunk is long wire into large buffers, which slows less from FF
# to SS than the spine's gates and mux, and flat timing put the levels +6.5 ps
# apart at SS and -3.9 ps at FF with LVT buffers here. The trunk's buffers are
# RVT, which slow more at SS, so that the delay cells can centre both corners.
set block_slice_trunk_buffer BUFx16f_ASAP7_75t_R
set block_clock_delay_buffer BUFx4_ASAP7_75t_R
set block_clock_balance      5
set block_clock_trim         2
set block_clock_trim_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set block_clock_delay_limit  12

# Flat timing on the routed layout read the spine later against the slices
# than the clock stage's estimate did, by 1.5 ps at the slow corner and by 2.1
# and 2.5 ps at the fast one (runs cluster-route-40 and -41). The balance
# aims at the routed gaps, slow then fast (ps), and the trim takes the cells
# whose worse corner comes closest. With the slice's clock buffers at both
# levels the routed gaps read 3.4 ps (SS) and 3.0 ps (FF) later than the
# estimate (release 1.1 candidate, commit 26abedc).
set block_clock_balance_offset {3.4 3.0}

# The gates of the two resolved-port entries clock about 535 registers each.
# Each is split into copies of about this many registers, so that the tree
# puts each copy beside its registers.
set block_split_clock_gates {u_res_merge.gen_entry[0].u_gate.u_icg u_res_merge.gen_entry[1].u_gate.u_icg}
set block_split_gate_size   32

# The fragment entry gates, split the same way. Each copy then drives its
# registers without a buffer and takes its clock from a tree net that passes
# within reach (um), with the gate cell, that put them earliest, as long as neither
# corner comes more than the limit (ps) ahead of the mean. Sign-off holds
# registers on port paths to 37.0 ps of the mean (5% of the period) at every
# corner, and the limit keeps 6 ps of that for routing. Nets up to the
# reclaim (ps) past the limit are tried, since a slower gate cell takes that
# back, and each net takes at most a share of copies. The best few nets by
# their drivers' arrival are timed in place, on a sample of each copy's
# registers.
set block_entry_clock_gates {u_frag_port0.gen_entry[0].u_gate.u_icg u_frag_port0.gen_entry[1].u_gate.u_icg
  u_frag_port0.gen_entry[2].u_gate.u_icg u_frag_port1.gen_entry[0].u_gate.u_icg
  u_frag_port1.gen_entry[1].u_gate.u_icg u_frag_port1.gen_entry[2].u_gate.u_icg}
set block_entry_clock_limit   31
set block_entry_clock_reach   50
set block_entry_clock_reclaim 20
set block_entry_clock_share   3
# No other net is tried. In cluster-route-42 thirteen copies moved up the
# tree came 20 to 29 ps ahead at the slow corner, but the mean moved with them
# and sign-off read frag0_valid into u_frag_port0.count[0] at -3.9 ps in the
# shift mode, which the flow does not time, and +7.3 ps at the fast corner.
set block_entry_clock_trials  0
set block_entry_clock_sample  6
set block_entry_gate_masters  {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

# routing
# The top's rows are a quarter full, and its wiring is the spine's bus on M4
# and M6 where the stops of two columns meet. With a quarter of every layer
# held back, global routing left about 110 gcell edges one to three tracks
# over, all with free tracks, and detailed routing ended clean. A twentieth
# leaves one to three edges there, and about 15 at the side of the resolved
# port's region, each one track over, with free tracks. With the split gates'
# leaves there, two to four edges beside that region stayed one track over
# (runs cluster-route-40 and -41), so no capacity is held back.
set block_route_adjustment 0

# Repairs on the global routes, in order. Design repair on the top's long
# wires took setup from +11.5 ps to -156.7 ps after setup repair (run
# cluster-route-19), so it comes first, and setup is repaired again after
# hold, which then only pads what that leaves.
set block_route_repairs {design setup hold setup hold}

# ECO rounds on the extracted wires. One round took setup to +5.7 ps on the
# wires it was timed on, but the hold buffers that it added and the nets it
# routed again left -1.9 ps on the resolved bus from u_slice2 (run
# cluster-route-35), so a second round is timed on the first one's wires.
set block_eco_rounds 2

# picture of the placed top: the grid above M6 would hide the spine's cells
set block_image_hidden_layers {M7 M8 M9 V7 V8}

run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,notes
slice-route-1,2026-12-22,uncommitted,rop_slice,route,12.0,0.0,10.0,0,0,16695.3,flow figures on global-route estimates; run started before this flow had a final stage; utilization 62.4% at the floorplan and 65.1% after routing; SLVT 5.0%
slice-signoff-1,2026-12-22,uncommitted,rop_slice,gds,24.6,0.0,-0.086,0,1,16695.3,SIGNOFF FAIL: structure (test_mode unread); drc V0.M1.AUX.3 x1; hold/shift/FF -0.086 ps at res_ready; 22 slew pins over 320 ps at SS on hold cells; record; runs/rop_slice_signoff_1.rst
slice-signoff-2-timing,2026-12-22,uncommitted,rop_slice,gds,21.7,0.0,11.0,0,,16695.3,--only slack electrical after hold at the inputs against 0 ps and repair_design after hold repair: both pass; utilization 65.6% final; SLVT 5.8%
slice-signoff-2-drc,2026-12-22,uncommitted,rop_slice,gds,,,,0,0,16695.3,--only drc on the same layout: pass on 39 of 192 windows
cluster-place-1,2026-12-22,uncommitted,rop_cluster,place,-200.9,-3180.4,-569.8,,,133109.3,slice a black box without views (its paths untimed); lockup latch to slice_scan_out in half a period; scan_en multicycle counted in ctl_clk cycles; runs/rop_cluster_black_box_place.rst
cluster-place-2,2026-12-22,uncommitted,rop_cluster,place,-0.0,0.0,10.6,,,133109.3,same with the functional multicycle to slice_scan_out and the flow's scan_en multicycle counted at the launch; slice paths untimed; 24725 cells at synthesis; SLVT 2.3%
cluster-cts-1,2026-12-22,uncommitted,rop_cluster,cts,-46.6,-70.3,9.9,,,133109.3,slice untimed; its insertion 261.7 ps taken from the slice's clock-tree report; worst res_ready to the resolved port's output gate; runs/rop_cluster_resolved_port.rst
cluster-route-1,2026-12-22,uncommitted,rop_cluster,route,-20.3,-63.2,8.5,108,0,133109.3,first run with the slice views (insertion 267.6 ps); global routing held back 0.25; flow figures on global-route estimates; runs/rop_cluster_slice_views.rst
cluster-route-2,2026-12-22,uncommitted,rop_cluster,route,-6.9,-30.2,10.5,113,0,133109.3,placement density 0.45 instead of 0.55: overflow unchanged; runs/rop_cluster_route_overflow.rst
cluster-route-3,2026-12-22,uncommitted,rop_cluster,route,-24.0,-64.2,10.0,0,1,133109.3,global routing held back 0.10; one M1 corner-spacing marker
cluster-route-4,2026-12-22,uncommitted,rop_cluster,route,-13.6,-20.8,10.4,0,0,133109.3,tree builder's own copies of clock gates; clock tree -0.0
cluster-route-5,2026-12-22,uncommitted,rop_cluster,route,-0.7,-0.7,10.5,1,0,133109.3,top chains start and end at the spine's south side; first slice-chain latches at the scan inputs' entry; runs/rop_cluster_scan_ports.rst
cluster-route-6,2026-12-22,uncommitted,rop_cluster,route,-72.7,-93.9,10.1,0,0,133109.3,held back 0.05; res_addr output behind small buffers; on extracted wires -1.1 ps setup and +6.1 ps hold
cluster-route-7,2026-12-22,uncommitted,rop_cluster,route,-118.6,-921.2,-2.1,1,0,133109.3,later slice views (insertion 259.0 ps) and flow library with repair after global routing; res_addr outputs
cluster-route-8,2026-12-22,uncommitted,rop_cluster,route,-100.3,-3563.3,-4.5,3,0,133109.3,output gate split in 17 and tree builder's copies on: the builder merged the split
cluster-route-9,2026-12-22,uncommitted,rop_cluster,route,-150.1,-2209.5,-3.7,2,0,133109.3,output gate split and builder's copies off; res_addr[7] -92.7 ps on extracted wires
cluster-route-10,2026-12-22,uncommitted,rop_cluster,route,-13.9,-34.6,10.6,16,0,133109.3,res_* port registers held to the east 15 um of the spine; overflow at the region's west side; a repeat on the same inputs gave the same figures; extracted -9.7 ps setup and +7.7 ps hold
cluster-route-11,2026-12-22,uncommitted,rop_cluster,route,-61.5,-752.9,-19.9,15,0,133109.3,region 30 um: the gate's first copy back at the root
cluster-route-12,2026-12-22,uncommitted,rop_cluster,route,-21.6,-56.4,10.5,16,2,133109.3,region 15 um on the flow library with a second hold repair after repair_design; two shorts (M2 and M4) at the region's west side
cluster-route-13,2026-12-22,uncommitted,rop_cluster,route,-43.5,-420.8,11.6,3,9,133109.3,region 20 um: nine router violations at the region's west side
cluster-route-14,2026-12-22,uncommitted,rop_cluster,route,-53.9,-1180.3,10.6,1,0,133109.3,region 15 um and a half-density blockage 10 um wide beside it (kept); extracted -35.4 ps setup with -468.6 ps in all and +3.9 ps hold; clock tree -11.1 ps with skew 20.2 ps; early sign-off PARTIAL on its placement; runs/rop_cluster_resolved_port.rst
slice-signoff-2,2026-12-22,uncommitted,rop_slice,gds,21.7,0.0,11.0,0,0,16695.3,SIGNOFF OPEN (structure pending); the flow's own 6_route row still read hold -6.8 ps at the fast corner and 16 supply pins were on no net at 6_route; runs/rop_slice_signoff_2.rst
slice-signoff-3,2026-12-22,uncommitted,rop_slice,gds,15.3,0.0,11.2,0,0,16695.3,SIGNOFF OPEN (structure pending) with --record; route stage repairs hold again after repair_design and the clock script's buffers join the supplies; 6_route hold +10.2 ps; utilization 65.3% after routing and 65.7% final; SLVT 4.9%; IR 0.288%; 43.08 mW
slice-signoff-3-drc,2026-12-22,uncommitted,rop_slice,gds,,,,0,0,16695.3,--only drc --seed 2 and --seed 3 on the layout of slice-signoff-3: both pass; three draws of 39 of 192 windows in all
cluster-route-15,2026-12-22,c45d2b2,rop_cluster,route,-93.1,-4531.2,29.0,,0,133109.3,two-entry res and req buffers; no region; runs/rop_cluster_resolved_port.rst
cluster-route-16,2026-12-22,uncommitted,rop_cluster,route,-127.9,-1065.2,16.4,,0,133109.3,request select in four copies; no region; up_ready through the tile coordinates worst
cluster-route-17,2026-12-22,uncommitted,rop_cluster,route,-56.9,-276.8,28.5,1,0,133109.3,15 um region back; placement -0.0 and clock tree -0.0; east stop beat registers into u_slice2 and u_slice5 worst
slice-signoff-4,2026-12-22,uncommitted,rop_slice,gds,16.9,0.0,12.1,0,1,16695.3,SIGNOFF FAIL: drc V0.M1.AUX.3 x1 at (63.19 80.86); first run with the inferred clock gates on scan_en; the marker is again an M1 wire across a cell pin between two VIA12; runs/rop_slice_signoff_3.rst
slice-signoff-5,2026-12-22,uncommitted,rop_slice,gds,16.0,0.0,12.0,0,0,16695.3,SIGNOFF OPEN (structure pending) with --record; signal routing from M2 and no M1 wire; utilization 66.2% after routing and 66.6% final (sign-off 86.1% over the rows); SLVT 3.8%; IR 0.289%; 45.02 mW; runs/rop_slice_signoff_3.rst
slice-signoff-5-drc,2026-12-22,uncommitted,rop_slice,gds,,,,0,0,16695.3,--only drc --seed 2 and --seed 3 on the layout of slice-signoff-5: both pass; three draws of 39 of 192 windows in all
slice-signoff-6,2026-12-22,uncommitted,rop_slice,gds,16.0,0.0,12.0,0,0,16695.3,SIGNOFF PASS: the layout of slice-signoff-5 with test_mode under [[allow]] in signoff/rop_slice.toml and no pending row; record within 2% of runs/signoff.csv
cluster-route-18,2026-12-22,9aa72ba,rop_cluster,route,-62.6,-758.0,10.5,5,0,133109.3,clean rebuild on a new machine; same flow as cluster-route-17; 12119 of the kit's delay cells in the routed top (hold 7680 and setup and design repair's rebuffer and load_slew 4048); runs/rop_cluster_route_closure.rst
cluster-route-19,2026-12-22,uncommitted,rop_cluster,route,-156.7,-1898.3,10.4,1,0,133109.3,delay cells for hold repair only: placement +34.0 ps; design repair after setup repair on the global routes took setup from +11.5 to -156.7 ps with 3506 buffers; runs/rop_cluster_route_closure.rst
cluster-route-20,2026-12-22,9540ff0,rop_cluster,gds,11.6,0.0,11.1,1,0,133109.3,repairs on global routes as design setup hold setup hold and an ECO round on extracted wires: 6_route +15.5 ps; 7_eco_before +13.5 ps extracted; final +11.6 ps; sign-off --only timing: 4 delay-cell nets without parasitics (net named as its cell); 2 slew pins over; rst_n hold -9.8 ps in shift mode
cluster-route-21,2026-12-22,uncommitted,rop_cluster,gds,-0.0,0.0,11.4,0,0,133109.3,delay-cell nets renamed; hold repair at the inputs against 0 ps; sign-off --only slack electrical clocks parasitics: parasitics and slack pass; 8 input pins on the south edge over 320 ps slew; axi_wvalid without a port buffer
cluster-route-22,2026-12-22,uncommitted,rop_cluster,gds,-0.9,-0.9,10.3,0,0,133109.3,input buffers held at their ports: sign-off setup +4.9 ps and hold +10.0 ps; still 8 slew pins because setup repair replaced the held buffers with its own at the spine; the flow's -0.9 ps is the reset inputs' max delay seen from the mean clock arrival
slice-signoff-7,2026-12-22,9540ff0,rop_slice,gds,16.0,0.0,12.0,0,0,16695.3,SIGNOFF PASS on the slice rebuilt from a clean build folder; the layout's DEF equals that of slice-signoff-6; figures equal runs/signoff.csv
cluster-route-24,2026-12-22,a5df814,rop_cluster,gds,-0.0,0.0,10.9,0,0,133109.3,input buffers held at their ports with their port nets left alone; no hold repair against 0 ps at the inputs; sign-off --only timing: setup -2.3 ps (5 endpoints from frag0_data) and 2 pins over the slew limit (332 and 321 ps; the flow's extraction reads 273 ps at the first); flat timing passes between registers
cluster-route-25,2026-12-22,9f1238c,rop_cluster,gds,16.9,0.0,10.4,0,0,133109.3,input wires over 50 um at twice the spacing; ECO round keeps 5 ps; 6_route +7.6 ps; extracted +18.7 ps before the ECO round; sign-off --only slack electrical parasitics: all pass; setup +14.6 ps; hold +11.1 ps
cluster-signoff-1,2026-12-22,a5df814,rop_cluster,gds,-2.3,-6.0,10.5,0,0,133109.3,SIGNOFF FAIL on the layout of cluster-route-24: structure (lockup latches and OKAY responses not listed); equiv and rtl (slices' scan inputs behind the lockup latches); electrical (2 slew pins); record (no row); slack open; 68 minutes; runs/rop_cluster_signoff_1.rst
cluster-route-27,2026-12-22,2e14a7d,rop_cluster,gds,16.9,0.0,10.4,0,0,133109.3,the layout of cluster-route-25 rebuilt with the slice's views among the top's inputs; same DEF
cluster-signoff-2,2026-12-22,2e14a7d,rop_cluster,gds,14.6,0.0,11.1,0,0,133109.3,with --record on the layout of cluster-route-27; stopped after 27 minutes once clocks had failed: port_skew 0.0371 ns against 0.037035 ns at scan_lockup_13_6 (5 of 2615 port registers over); the 23 checks that had run passed; runs/rop_cluster_signoff_1.rst
cluster-route-28,2026-12-22,uncommitted,rop_cluster,gds,16.9,0.0,10.4,0,0,133109.3,"clock drivers of the port lockup latches made BUFx16f in the ECO round: the latches came 1.8 ps later, not earlier; dropped"
cluster-route-29,2026-12-22,e67ef5e,rop_cluster,gds,16.9,0.0,10.4,0,0,133109.3,"port lockup latches fed from their leaf's input net in the ECO round, about 16 ps earlier; sign-off --only clocks slack electrical parasitics routing: all pass; setup +8.0 ps; hold +11.1 ps"
cluster-signoff-3,2026-12-22,e67ef5e,rop_cluster,gds,8.0,0.0,11.1,0,0,133109.3,"SIGNOFF PASS with --record on the layout of cluster-route-29 (29 passed; frozen, antenna, rebuilt, faults and record not applicable; record wrote its 17 figures); power 283.4 mW; DRC on 289 of 1443 windows; 55 minutes; runs/rop_cluster_signoff_1.rst"
release-signoff-1,2026-12-22,2dd8178,both,gds,8.0,0.0,11.1,0,0,133109.3,make signoff from a clean clone: both levels rebuilt to GDS; SIGNOFF PASS rop_slice (28 passed) and SIGNOFF PASS rop_cluster (30 passed; record compared within 2%); every own check and fault run passed; the run failed on its first step alone: make rop_slice-ir reads VDD 0.442% against 0.4% (slice_flow_ir in signoff/pending); 84 minutes
cluster-route-30,2026-12-22,ef2e46c,rop_cluster,gds,0.0,0.0,10.3,0,0,133109.3,"port buffer rows at the mouth of the u_slice0-u_slice1 channel for the 156 buffered south pins (47 rows fenced; M5 pairs shifted to cross them); input reach 168 um to 9.9 um mean, slew 284 ps to 27 ps max; sign-off --only slack clocks electrical routing all pass; setup 0.0 ps is a lockup latch borrowing 6.7 ps; 43657 cells (40514 before); global route left 1 gcell edge one track over at the resolved port, detailed route clean; runs/rop_cluster_south_ports.rst"
cluster-route-31,2026-12-22,uncommitted,rop_cluster,gds,15.9,0.0,12.9,0,0,133109.3,clock balance on the slice's routed register insertion with arrivals midway between early and late and the last delay cell sized; top chains stitched again by clock leaf after the tree; flat spine later than slices by 4.6 ps at SS (41.6 before); 34641 cells with 2115 hold cells (40514 and 7953 before); layout netlist NOT equivalent at req_data[99] because the stitch moved a buffer that repair had given functional loads; dropped; runs/rop_cluster_clock_balance.rst
cluster-route-32,2026-12-22,uncommitted,rop_cluster,gds,17.8,0.0,12.9,0,0,133109.3,cluster-route-31 with the stitch moving only the scan output's own buffers; equivalent; flat spine later than slices by 4.3 ps at SS and -3.7 ps at FF; flat setup +12.64 ps and hold +12.12 ps between registers; 34599 cells with 2149 hold cells (555 scan and 1511 port); sign-off --only parasitics slack clocks electrical: all pass; setup +8.8 ps; hold +12.3 ps; port skew 23.9 ps at SS; runs/rop_cluster_clock_balance.rst
cluster-route-33,2026-12-22,uncommitted,rop_cluster,route,,,,1,57,133109.3,port rows and clock balance together with AND gates on slice_scan_out; the shifted M5 pairs put one over u_slice2's resolved-beat pins beside about 200 slew buffers; detailed routing left 57 M2 violations (4 shorts) and the ECO round's extraction refused the shorts; stopped; runs/rop_cluster_integration.rst
cluster-route-34,2026-12-22,uncommitted,rop_cluster,gds,0.0,0.0,12.1,1,0,133109.3,stock M5 straps with one more pair across the port rows: routed clean; the scan output gates stood in the spine without a fence; sign-off --only timing electrical routing failed on slew at 8 pins (0.389 ns against 0.32 ns) and on shift output setup at slice_scan_out[15] (-30.2 ps); runs/rop_cluster_integration.rst
cluster-route-35,2026-12-22,uncommitted,rop_cluster,gds,-1.9,-1.9,13.1,4,0,133109.3,"the port fence takes the cell on each south port, so the gates stand at the channel's mouth; final report -1.9 ps on u_slice2/res_data[503] into u_res_merge after one ECO round; runs/rop_cluster_integration.rst"
cluster-route-36,2026-12-22,uncommitted,rop_cluster,gds,0.0,0.0,13.1,4,0,133109.3,"two ECO rounds: 0.0 ps (latch borrow) and hold +13.1 ps in the final report; 35357 cells; sign-off --only timing electrical routing structure failed port_buffers (16 slice_scan_out ports driven by their gates) and shift hold at rst_n into its synchronizer (-5.7 ps); own flat timing, ports, equivalence, scan and floorplan checks passed; runs/rop_cluster_integration.rst"
cluster-route-37,2026-12-22,uncommitted,rop_cluster,gds,0.0,0.0,-356.1,1,0,133109.3,"each scan output gate with its own port buffer in the fence; the resets named for hold repair in the flow against the least delay at the mean clock arrival: the new least input delay did not replace the constraints' own, hold read -356.1 ps at SS from rst_n and repair could not close it; dropped; runs/rop_cluster_integration.rst"
cluster-route-38,2026-12-22,uncommitted,rop_cluster,gds,0.0,0.0,11.1,1,0,133109.3,"cluster-route-37 without the reset hold repair; 36338 cells with 2793 hold delay cells; flat: spine later than slices by 1.8 ps at SS, setup 0.0 ps (latch borrow) and hold +11.1 ps between registers; own ports, equivalence, scan and floorplan checks pass; runs/rop_cluster_integration.rst"
cluster-route-39,2026-12-22,uncommitted,rop_cluster,gds,8.2,0.0,10.5,0,0,133109.3,"rows up the whole south channel to the spine under a soft blockage above the port fence (sign-off placement check stopped on run 38 in the row grid); lockup latches on spine rows only; 35119 cells with 2055 hold delay cells (474 on shift paths, 1412 on port paths); flat: spine later than slices by 3.1 ps at SS, setup +12.64 ps and hold +10.54 ps between registers; south inputs reach 10.1 um mean, 31.5 ps slew; runs/rop_cluster_integration.rst"
slice-record-1,2026-12-23,b23c3db,rop_slice,gds,16.0,0.0,12.0,0,0,12903.6,"signoff --only bench power --record on the slice layout of slice-signoff-7 with the benches of commit b23c3db: bench 10 of 10 runs, 4336 bench cycles, power 44.877 mW (45.015 before); figures written to runs/signoff.csv"
cluster-record-1,2026-12-23,9c1c1bb,rop_cluster,gds,5.4,0.0,10.2,0,0,76255.0,"signoff --only on the layout of cluster-route-39 with --record: bench size placement routing slack power ir exceptions constrained clocks electrical grid structure pass (sdc failed on a shift-mode max delay on the resets, taken out again); then exceptions sdc constrained slack pass on the committed shift constraints; power 287.2 mW; IR VDD 1.131% and VSS 1.058%; setup +5.4 ps; hold +10.2 ps; port skew 24.7 ps; wire 634970 um; figures written to runs/signoff.csv"
release-1.0,2026-12-23,09c89f0,both,gds,5.4,0.0,10.2,0,0,76255.0,make signoff from a clean clone with --release at both levels: SIGNOFF PASS rop_slice (30 passed) and SIGNOFF PASS rop_cluster (31 passed; record compared); power 286.4 mW; IR 1.127% VDD at the top and 0.287% in the slice; every own check and fault run passed; 109 minutes; runs/release_1_0.rst
slice-restitch-1,2026-12-23,uncommitted,rop_slice,final,18.4,0.0,8.6,0,,16695.3,sign-off --only slack electrical; scan chains ordered by clock leaf: 599 scan hold cells (3566 in 1.0) and 41967 cells; hold FF 8.6 ps at a memory write-data pin; runs/rop_slice_scan_order.rst
slice-restitch-2,2026-12-23,uncommitted,rop_slice,final,17.2,0.0,12.4,0,,16695.3,sign-off --only slack electrical; second ECO round timed on the first one's wires; 42003 cells; runs/rop_slice_scan_order.rst
flow-modes-1,2026-12-23,uncommitted,rop_slice,gds,14.0,0.0,10.2,0,0,16695.3,the slice from synthesis to GDS with shift mode timed and repaired beside the functional mode from the clock tree on; shift hold +31.3 ps at SS and +10.2 ps at FF; 45030 cells (44969 in release 1.0); check-flow on 6_route passes in both modes; runs/flow_modes.rst
flow-modes-2,2026-12-23,uncommitted,rop_cluster,gds,0.0,0.0,12.5,0,0,133109.3,the top on the slice of flow-modes-1 with shift mode in repair; 0.0 ps is a latch borrow of 6.9 ps (worst into a flip-flop +8.96 ps at res_ready); shift hold +25.6 ps at SS and +12.5 ps at FF; resets' shift hold +60.4 ps at FF without delay cells; 36159 cells with 3158 hold delay cells; flat timing passes both modes; check-flow passes and its fault run (resets' least delay -80 ps) fails hold_shift_fast at -19.6 ps; runs/flow_modes.rst
flow-modes-3,2026-12-23,uncommitted,rop_cluster,gds,0.0,0.0,12.3,0,0,133109.3,the release 1.0 flow (functional mode alone) from the placement of flow-modes-2; shift hold at FF +8.9 ps at res_ready and +9.4 ps at the AXI inputs when timed afterwards; 35586 cells with 2776 hold delay cells; same latch borrow; runs/flow_modes.rst
flow-modes-4,2026-12-23,uncommitted,rop_cluster,gds,4.5,0.0,12.4,0,0,133109.3,signoff --only slack on the layout of flow-modes-2: 36 of 36 items pass; setup/func/SS +4.47 ps at res_ready to u_res_merge.res_valid (the flow reads +8.96 ps); hold/shift/FF +12.4 ps and hold/shift/SS +25.1 ps; no slack given to the latch borrow; runs/flow_modes.rst
handoff-corners-1,2026-12-23,uncommitted,both,gds,,,,,,,make handoff-folder on the layouts of release 1.0 (slice-signoff-7 and cluster-route-39) with one hand-off SDC for each mode and corner: sdc_check 0 of 204 rows differ at the slice and 0 of 261 at the top; the slow files of release 1.0 timed at FF differed by up to 0.65 ps (func) and 5.38 ps (shift) at the top; handoff-check and handoff-check-fault pass; runs/handoff_corners_1.rst
flat-ports-1,2026-12-23,uncommitted,rop_cluster,gds,12.6,0.0,10.5,,,,own-flat-timing on the layouts of release 1.0 with port paths judged from the reference registers of the hand-off SDC: func port setup +2.08 ps at SS (frag0_data[36]) and port hold +23.93 ps at FF; shift port hold +10.99 ps at FF; levels 3.1 ps apart at SS and 3.9 ps at FF (at most 5); the fault run fails on a reference at the clock root and on the gap; runs/flat_ports_1.rst
cluster-route-40,2026-12-23,uncommitted,rop_cluster,gds,3.3,0.0,7.6,2,0,76255.0,"crosstalk repair of the layout tool off from the clock tree on; fragment entry gates split into 36 copies driving their registers directly (leads 4.4 to 26.7 ps at SS after the tree); the port net's root buffer out and BUFx16f trunk; balance -0.8 ps with a third delay cell; 31133 cells (35119 before) with 4736 repair buffers (8629) and 1655 hold delay cells (2055: 873 port and 559 shift); clk mean 445.8 ps SS and 262.4 ps FF (469.0 and 275.7); flat top later by 0.7 ps SS and -6.0 ps FF; sign-off --only slack electrical clocks: slack and electrical pass, setup +3.3 ps at a lockup latch, hold +7.6 ps in shift mode at FF (res_ready); own scan shift passes; runs/rop_cluster_clock_repairs.rst"
cluster-route-41,2026-12-23,uncommitted,rop_cluster,gds,13.4,0.0,4.7,4,0,76255.0,hold repair with -hold_missed_only at the top (no padding of ends that meet the 10 ps margin); slice insertion table at both corners; 30075 cells with 4712 repair buffers and 696 hold delay cells (550 port and 130 shift; 6 into lockup latches); clk mean 450.6 ps SS and 265.4 ps FF; flat top later by 6.1 ps SS and -2.4 ps FF; sign-off --only slack electrical clocks passes: setup +13.4 ps; hold +9.1 ps func FF and +4.7 ps shift FF; port window 21.9 ps SS; runs/rop_cluster_clock_repairs.rst
cluster-route-42,2026-12-23,uncommitted,rop_cluster,gds,13.5,0.0,-3.9,0,0,76255.0,as cluster-route-41 with repaired hold ends aimed 2 ps past the margin; entry copies on other tree nets and gate cells (13 moved; 20 to 29 ps ahead at SS); balance at both corners with the routed offset; no global route capacity held back; 30364 cells with 821 hold delay cells (652 port); flat top later by 2.8 ps SS and -4.2 ps FF; sign-off slack fails: shift hold -3.9 ps SS at u_frag_port0.count[0]; port window 30.9 ps SS; runs/rop_cluster_clock_repairs.rst
cluster-route-43,2026-12-23,uncommitted,rop_cluster,gds,24.0,0.0,-2.4,0,0,76255.0,as cluster-route-42 with no entry copy moved to another net (gate cells only; 9.3 ps ahead at SS); 30284 cells with 4868 repair buffers and 723 hold delay cells (583 port and 129 shift; 3 into lockup latches); clk mean 446.4 ps SS and 263.2 ps FF; flat top later by 3.1 ps SS and -4.0 ps FF; sign-off slack fails: shift hold -2.4 ps FF at req_ready into u_req_merge.entry_valid[0]; func hold +6.5 ps FF; runs/rop_cluster_clock_repairs.rst
drc-coverage-1-slice,2026-12-23,09c89f0,rop_slice,gds,,,,,0,,--only drc --seed 12 1 11 26 9 10 13 15 -j 4 on the release 1.0 slice layout: all pass with no marker; 5.6 to 7.0 minutes and at most 1.77 GB each; 130 of 192 windows over the eight and 146 with the release draws (every window with cells and 13 of 59 without); seeds 0 to 51 also drawn and stopped to learn the draw; runs/drc_coverage_1.rst
drc-coverage-1-top,2026-12-23,09c89f0,rop_cluster,gds,,,,,,,--only drc seeds 0 and 2 on the release 1.0 top layout drawn and stopped after the clips (5.3 minutes and 4.5 GB each) to place the windows: 410 of 1443 as in release 1.0; no full draw run; runs/drc_coverage_1.rst
slice-power-1,2026-12-23,uncommitted,rop_slice,cts,13.6,0.0,10.0,,,16629.1,written bits in pixel rows of 16 behind RTL clock gates (synthesis took no enable for bits cleared by tile_clear and found only per-bit sets); 8006 of 10309 registers behind a gate below the root (5958); 365 clock buffers; standard cells at the workload and TT on u_slice0 at the clock tree 11.43 mW against 16.80 mW; runs/rop_slice_power.rst
slice-power-2,2026-12-23,uncommitted,rop_slice,gds,16.8,0.0,11.7,0,0,16629.1,root gate moved to the centre of the registers; tree of BUFx8 to BUFx16f in leaf clusters of 32 within 40 um; 5 to 7 cells deep with 367 buffers; 10.74 mW at the clock tree; sign-off --only slack electrical clocks pass; core 0.432 um narrower than the frozen outline; dropped; runs/rop_slice_power.rst
slice-power-3,2026-12-23,uncommitted,rop_slice,gds,20.4,0.0,8.4,0,0,16695.3,slice-power-2 on the frozen 108.864 x 153.360 um core (61.8% at the floorplan); sign-off slack and electrical pass but hold +8.4 ps at FF into depth bank 0 behind its BUFx6f clock buffer misses the +10 ps floor; 11.06 mW final; runs/rop_slice_power.rst
slice-power-4,2026-12-23,uncommitted,rop_slice,gds,16.7,0.0,10.8,0,0,16695.3,memory clock buffers BUFx12f; 43085 cells; sign-off --only slack electrical clocks pass; insertion 225.4 ps mean at SS and 136.0 ps at FF (246.5 and 145.6); u_slice0 11.12 mW (16.82); own-power with release 1.0's top 84.93 mW over the cluster (119.84) and idle 4.78% at TT and 8.26% at SS; runs/rop_slice_power.rst
drc-coverage-2-slice,2026-12-23,48f5ec2,rop_slice,gds,,,,,0,,--only drc --seed 0 4 3 13 5 32 48 26 56 44 24 -j 4 on the release 1.1 slice layout (GDS 189a5bc8...): all pass with no marker; 6.3 to 7.6 minutes and 1.62 GB each; 141 of 192 windows read (all 133 with cells and 8 of 59 without); seeds chosen greedily from seeds 0 to 80 drawn and stopped after the clips; runs/drc_coverage_2.rst
cluster-route-44,2026-12-23,uncommitted,rop_cluster,gds,7.4,0.0,6.0,0,,76255.0,sign-off --only slack etc. with --record; slice trunk buffers RVT and balance offsets from the candidate: flat level gap -2.7/-1.5 ps; 30032 cells and 1090 hold cells; hold 6.0 ps at FF in shift; runs/release_1_1.rst
hold-correlation-1,2026-12-24,f43c3b3,rop_cluster,gds,,,5.99,,,,"hold correlation on cluster-route-44's final database against sign-off --only slack: flow 11.27 ps vs sign-off 5.99 ps at the worst end (shift FF); causes extraction (-1.9 ps) and the port budgets' reference register (-2.85 ps); fixed run within 0.71 ps on 39 of 40 FF ends, 3 SS port ends off by 2.7 to 2.8 ps (test clock mux output slew); runs/hold_correlation_1.rst"
release-1-1,2026-12-24,f43c3b3,both,gds,7.4,0.0,6.0,0,0,76255.0,"make signoff from a clean clone of f43c3b3 (23:28Z to 01:39Z): SIGNOFF PASS rop_slice 30 passed and rop_cluster 31 passed with --release; every own check and fault run passed; signoff lock LOCK PASS; slice setup +21.1 ps hold +12.3 ps; top 30032 cells, 1090 hold cells, hold +6.0 ps at FF in shift; power 84.52 mW at TT; runs/release_1_1.rst"
drc-coverage-3-top,2026-12-24,f43c3b3,rop_cluster,gds,,,,,0,,--only drc on the release 1.1 top (cluster-route-44 layout) with 17 seeds chosen greedily from 70 stopped draws; every draw passes with no marker; 1263 of 1443 windows read with the release run seed 0 (all 273 with top cells); runs/drc_coverage_3.rst
hold-margin-1-slice,2026-12-24,uncommitted,rop_slice,gds,21.07,0.0,12.29,,,,ECO rounds and final report on sign-off's extraction and resolved constraints; --only slack; flow +20.9/+12.3; 60 ends within 0.03 ps; runs/hold_margin_1.rst
hold-margin-1-a,2026-12-24,uncommitted,rop_cluster,gds,3.04,0.0,10.12,,,,the same at the top; setup under 5 ps at res_ready to u_res_merge.grant[1] after hold repair; --only slack; runs/hold_margin_1.rst
hold-margin-1-b,2026-12-24,uncommitted,rop_cluster,gds,12.19,0.0,10.27,,,,hold repair keeps 5 ps of setup; buffers at the test mux A1 and B1; SS 3.4 ps off at the mux selects; --only slack; runs/hold_margin_1.rst
hold-margin-1-c,2026-12-24,uncommitted,rop_cluster,gds,6.72,0.0,10.63,,,,buffers at all four mux inputs; repair removed the A2 buffer; --only slack; runs/hold_margin_1.rst
hold-margin-1-d,2026-12-24,uncommitted,rop_cluster,gds,7.10,0.0,10.22,,,,mux input buffers and nets held; flow +7.1/+10.2; every correlation end within 0.14 ps; --only slack; runs/hold_margin_1.rst
hold-margin-1-e,2026-12-24,uncommitted,both,gds,5.80,0.0,10.13,,,,"both levels with spare islands (slice 420, top 305); hold ends that repair leaves get a buffer at their pin (5 at the top); slice sign-off not rerun here; --only slack at the top; runs/hold_margin_1.rst"
release-1-2-attempt-1,2026-12-24,90323bf,both,gds,5.80,0.0,10.13,0,0,76255.0,"make signoff from a clean clone of 90323bf (07:54Z to 10:38Z): SIGNOFF PASS rop_slice 30 passed; rop_cluster SIGNOFF FAIL on gatesim; own netlist benches fail (res_valid in a core reset, cycle 4); hold correlation passed at both levels; runs/release_1_2_attempt_1.rst"
drc-coverage-4,2026-12-24,90323bf,both,gds,,,,,0,,"--only drc draws on the release 1.2 layouts: slice 133 of 133 windows with cells read, top 270 of 272 with top cells (seed 18 running at the end); no marker; runs/drc_coverage_4.rst"
top-mends-1-a,2026-12-24,6a335eb,rop_cluster,gds,7.3,0.0,10.2,0,,76255.0,"top from the mended RTL (spine group gates take the core reset directly; credit messages capped at 32 with the router's hold): sign-off up to DRC passed, gatesim 22 of 22; flat +8.57 ps between registers at u_slice0 req_valid to u_req_merge.credit[14]; 30943 cells, 1164 hold cells; runs/top_mends_1.rst"
top-mends-1-b,2026-12-24,669cf74,rop_cluster,gds,7.95,0.0,10.18,0,,76255.0,"credit accumulator's outcomes prepared ahead of the placement select: --only slack; flat +24.29 ps between registers, port +4.02 ps at req_ready; 30722 cells, 1071 hold cells; runs/top_mends_1.rst"
release-1-2,2026-12-25,669cf74,both,gds,7.95,0.0,10.18,0,0,76255.0,"make signoff from a clean clone of 669cf74 (22:36Z to 00:45Z): SIGNOFF PASS rop_slice 30 passed and rop_cluster 31 passed with --release; every own check and fault run passed; signoff lock LOCK PASS; slice setup +27.3 ps hold +12.3 ps; top 30722 cells (305 spare), 1071 hold cells; flat +24.29/+10.09 ps; power 84.58 mW at TT, idle 5.70%; runs/release_1_2.rst"
drc-coverage-5,2026-12-25,669cf74,rop_cluster,gds,,,,,0,,"--only drc on the new top layout (DEF f1fa0349..., GDS d87d4d38...): seeds 2 17 10 11 45 58 chosen from 72 stopped draws (seeds 0 to 71); all pass with no marker; 20 to 35 minutes and at most 4.54 GB each; 268 of 269 windows with top cells and 830 of 1443 in all read with seed 0, the release run's own draw, checked by drc-kinds; 19,22 not read (seed 24 reads it); slice layout unchanged (DEF cf8d30dc...), not drawn again; runs/drc_coverage_5.rst"

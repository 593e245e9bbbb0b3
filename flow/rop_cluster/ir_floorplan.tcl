# rop_cluster static IR drop on the floorplan, with estimated currents, before placement
#
# Environment: OUT_DIR, and optionally NETLIST and SLICE_LEF in place of the
# flow's synthesized netlist and the slice's abstract.

source flow/lib/kit.tcl
source flow/rop_cluster/setup.tcl
set out $::env(OUT_DIR)
file mkdir $out
set netlist build/rop_cluster/1_synth.v
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }
set slice_lef build/rop_slice/rop_slice.lef
if {[info exists ::env(SLICE_LEF)]} { set slice_lef $::env(SLICE_LEF) }

# the specification's limit at the top, in percent of the supply
set channel [open signoff/rop_cluster.limits.toml]
set limits [read $channel]
close $channel
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  error "ir_floorplan: no ir_drop_pct in signoff/rop_cluster.limits.toml"
}

# design
read_lef -tech $kit_tech_lef
foreach lef [kit_cell_lefs] { read_lef -library $lef }
read_lef -library $slice_lef
kit_read_libs {} typical
read_verilog $netlist
link_design $block_top

# floorplan, grid and bumps
source flow/rop_cluster/floorplan.tcl
source flow/rop_cluster/pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/$net.grid.rpt
}
write_def $out/floorplan.def
set bump_file $out/rop_cluster.bumps.toml
source flow/rop_cluster/bumps.tcl

# Estimated power until the first power run: the 48 SRAMs at the
# specification's 3.5 and 3.0 mW, and the rest of 0.35 W shared by cell
# count, 45,000 in each slice and 30,000 at the top.
set total_mw 350.0
set slice_sram_mw [expr {4 * 3.5 + 4 * 3.0}]
set cell_mw [expr {$total_mw - 6 * $slice_sram_mw}]
set slice_mw [expr {$slice_sram_mw + $cell_mw * 45000 / 300000.0}]
set spine_mw [expr {$cell_mw * 30000 / 300000.0}]

# Layer resistance in ohms a square: the platform's wire values (setRC.tcl)
# times each layer's least width, and its via values in ohms a cut. The kit
# gives M8 and M9 none, so they take M7's 0.401, a little above the 0.336 and
# 0.356 that the extraction rules' 8.4e-3 and 8.9e-3 kohm/um give.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# Loads. The design's own cells are not placed yet and are taken out. Each
# slice draws its power over the vias on its M6 pins. The top's cells are
# stood in for by tap cells on every spine row, 8.64 um apart and staggered by
# half that from row to row, which share the top's power.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} { odb::dbInst_destroy $inst }
}
set load_master [[ord::get_db] findMaster $kit_tap]
set loads {}
set index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set start [expr {[$box xMin] + 2160 + [incr index] % 2 * 4320}]
  for {set x $start} {$x < [$box xMax] - 2160} {incr x 8640} {
    set inst [odb::dbInst_create $block $load_master spine_load_[llength $loads]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    lappend loads $inst
  }
}
global_connect
foreach inst $slices {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000}]
}
foreach inst $loads {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$spine_mw / 1000 / [llength $loads]}]
}

# The solver feeds a net over its pins, so each feed point becomes a square
# pin of the strap's width, as sign-off models a bump.
proc feed_at_points {net points width} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M9]
  set port [lindex [[$block findNet $net] getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create [$block findNet $net] $net] }
  set pin [odb::dbBPin_create $port]
  set half [expr {round($width * $units / 2)}]
  foreach point $points {
    set x [expr {round([lindex $point 0] * $units)}]
    set y [expr {round([lindex $point 1] * $units)}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# analysis, with the worst drop at a slice and at a cell of the spine
set_pdnsim_net_voltage -net VDD -voltage $block_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $out/ir_floorplan.rpt w]
puts $report [format "power %.1f mW: each slice %.1f mW, top cells %.1f mW on %d loads; limit %.2f%% of %.2f V" \
  [expr {6 * $slice_mw + $spine_mw}] $slice_mw $spine_mw [llength $loads] $limit_pct $block_supply_volts]
set missed 0
foreach net {VDD VSS} nominal [list $block_supply_volts 0.0] {
  feed_at_points $net $points($net) $feed_width
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
  set channel [open $out/$net.voltage.csv]
  set header [split [gets $channel] ,]
  set column_instance [lsearch -regexp $header {(?i)instance}]
  set column_voltage [lsearch -regexp $header {(?i)voltage}]
  array set worst {slice -1 spine -1}
  set slice_names [lmap inst $slices { $inst getName }]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields $column_instance]
    set part [expr {$name in $slice_names ? "slice" : "spine"}]
    set drop [expr {abs([lindex $fields $column_voltage] - $nominal)}]
    if {$drop > $worst($part)} { lassign [list $drop $name] worst($part) where($part) }
  }
  close $channel
  foreach part {slice spine} {
    if {$worst($part) < 0} { error "ir_floorplan: no $part voltage for $net in $out/$net.voltage.csv" }
    set pct [expr {100 * $worst($part) / $block_supply_volts}]
    if {$pct > $limit_pct} { incr missed }
    puts $report [format "%s %-5s worst drop %5.2f mV  %5.3f%%  at %s" \
      $net $part [expr {$worst($part) * 1000}] $pct $where($part)]
  }
}
close $report
set channel [open $out/ir_floorplan.rpt]
puts [read $channel]
close $channel
if {$missed} { error "ir_floorplan: the drop exceeds $limit_pct% of the supply" }

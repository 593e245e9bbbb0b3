# ECO round on the routed database: the level's own edits, timed on the
# routed wires' extracted parasitics, then the touched nets are routed again

flow_load $flow_build/6_route.odb
flow_constraints 1 {func shift}
flow_layers
flow_dont_use

# A level may take more than one round: each round is timed on the wires
# that the round before it routed.
set rounds 1
if {[info exists block_eco_rounds]} { set rounds $block_eco_rounds }
for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -ext_model_file $kit_rcx
  set tag [expr {$round == 1 ? "7_eco_before" : "7_eco_round${round}_before"}]
  write_spef $flow_build/reports/$tag.spef
  # one set of extraction rules, so every scene of both modes reads the same file
  read_spef $flow_build/reports/$tag.spef
  report_stage $tag

  # places and masters before the edits
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  source flow/$::env(LEVEL)/eco.tcl
  detailed_placement

  # nets of new, moved or resized cells lose their wires
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  # Signal wires stay off M1. An M1 wire that crosses a cell's pin at its V0
  # breaks the kit's rule V0.M1.AUX.3, which the router does not know.
  lassign [split $block_signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $flow_reports/7_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 0
}
check_placement
report_stage 7_eco
flow_save 7_eco

# ECO round on the routed database: the level's own edits, then the touched
# nets are routed again. Sign-off's parasitics are read where they exist.

flow_load $flow_build/6_route.odb
flow_constraints 1
flow_layers
flow_dont_use

set parasitics build/signoff/$block_top/parasitics
set read_spef 0
foreach corner $kit_corners {
  if {[file exists $parasitics/$corner.spef]} {
    read_spef -corner $corner $parasitics/$corner.spef
    incr read_spef
  }
}
if {$read_spef == 0} { estimate_parasitics -global_routing }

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

detailed_route -output_drc $flow_reports/7_eco_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer [lindex [split $block_signal_layers -] end] -verbose 0
check_placement
report_stage 7_eco
flow_save 7_eco

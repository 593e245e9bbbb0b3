# ECO round on the routed database: the level's own edits, timed as sign-off
# times the wires that the round before it routed, then the touched nets are
# routed again. Make runs one session a round (ECO_FROM to ECO_TO), with the
# stage's parasitics and resolved constraints in ECO_TIMING.

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set timing $::env(ECO_TIMING)

source flow/lib/timing.tcl

flow_load $flow_build/$from.odb
flow_resolved_constraints $timing
flow_layers
flow_dont_use
read_spef $timing/extracted.spef
report_stage ${to}_before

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
detailed_route -output_drc $flow_reports/${to}_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 0
check_placement
report_stage $to
flow_save $to

# Load and slew at the pins below the core, and the reach from each pin to its
# first cell, from a routed database and its parasitics at one corner; an
# input whose first cell lies farther than REACH_MAX um fails

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
foreach file [list $::env(DB) $::env(SPEF)] {
  if {![file readable $file]} { error "port_report: missing $file" }
}
kit_read_libs $block_macros $corner
read_db $::env(DB)
flow_constraints 1
read_spef -corner $corner $::env(SPEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# wire length of a routed net, from its segments
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return -1 }
  return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set reach_max $::env(REACH_MAX)
set far {}
set out [open $::env(OUT) w]
puts $out [format "%-22s %-6s %-24s %8s %8s %8s %8s" port dir first_cell reach_um wire_um load_ff slew_ps]
set rows 0
foreach kind {INPUT OUTPUT} {
  set reaches {}
  set wires {}
  set loads {}
  set slews {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne $kind} continue
    set pin [$port getBBox]
    if {[$pin yMax] > [$core yMin]} continue
    set net [$port getNet]
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] == 0} continue
    set reach 1e9
    foreach cell $cells {
      set box [$cell getBBox]
      set distance [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / double($units)}]
      if {$distance < $reach} { lassign [list $distance [[$cell getMaster] getName]] reach master }
    }
    set name [$port getName]
    set wire [wire_length $net]
    if {$wire < 0} { error "port_report: $name is not routed" }
    tee -variable report -quiet "report_net -digits 3 [get_full_name [get_nets -of_objects [get_ports $name]]]"
    if {![regexp -line {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
      error "port_report: no capacitance of $name in:\n$report"
    }
    set load [expr {$high eq "" ? $low : $high}]
    set slew [get_property [get_ports $name] slew_max]
    if {$kind eq "INPUT"} {
      set sink [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"] 0]
      set slew [get_property $sink slew_max]
    }
    puts $out [format "%-22s %-6s %-24s %8.1f %8.1f %8.2f %8.1f" $name [string tolower $kind] $master $reach $wire $load $slew]
    lappend reaches $reach
    if {$kind eq "INPUT" && $reach > $reach_max} { lappend far [format "%s %.1f um" $name $reach] }
    lappend wires $wire
    lappend loads $load
    lappend slews $slew
    incr rows
  }
  if {![llength $reaches]} { error "port_report: no $kind pins below the core" }
  set count [llength $reaches]
  set summary [format "port_report: %s %d %s pins below the core: reach mean %.1f max %.1f um, wire mean %.1f max %.1f um, load max %.2f fF, slew max %.1f ps" \
    $::env(LEVEL) $count [string tolower $kind] \
    [expr {[tcl::mathop::+ {*}$reaches] / $count}] [tcl::mathfunc::max {*}$reaches] \
    [expr {[tcl::mathop::+ {*}$wires] / $count}] [tcl::mathfunc::max {*}$wires] \
    [tcl::mathfunc::max {*}$loads] [tcl::mathfunc::max {*}$slews]]
  puts $summary
  puts $out $summary
}
close $out
if {[llength $far]} {
  puts "FAIL port_reach: [llength $far] inputs with their first cell over $reach_max um from the pin: [join [lrange $far 0 9] {, }]"
  exit 1
}
puts "PASS port_reach: every input below the core has its first cell within $reach_max um of its pin"


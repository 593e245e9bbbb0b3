# The hand-off views of a level, read back by the timer at one corner:
# abstracts and Liberty, a netlist linked, and with SPEF its parasitics and
# one timing check. Any read that fails, or a driver of the netlist without
# parasitics (outputs that drive nothing aside), fails.

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set failed 0

proc verdict {ok what text} {
  global failed
  if {!$ok} { incr failed }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what: $text"
}

# technology and cells, the partitions below by their own hand-off views
read_lef -tech $kit_tech_lef
foreach file [kit_cell_lefs] { read_lef -library $file }
foreach macro $block_macros {
  set own $::env(HANDOFF)/$macro/$macro.lef
  read_lef -library [expr {[file exists $own] ? $own : [kit_macro_lef $macro]}]
}
if {[info exists ::env(LEF)]} {
  set ok [expr {![catch {read_lef -library $::env(LEF)} message]}]
  verdict $ok "lef $::env(LEF)" [expr {$ok ? "read" : $message}]
}

define_corners $corner
foreach file [kit_cell_libs $corner] { read_liberty -corner $corner $file }
foreach macro $block_macros {
  set own $::env(HANDOFF)/$macro/${macro}_$corner.lib
  read_liberty -corner $corner [expr {[file exists $own] ? $own : [kit_macro_lib $macro $corner]}]
}
foreach file [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : {}}] {
  set name [file rootname [file tail $file]]
  set ok [expr {![catch {read_liberty $file} message]}]
  if {$ok && ![llength [get_lib_cells -quiet $name/$level]]} { set ok 0; set message "no cell $level" }
  verdict $ok "liberty $file" [expr {$ok ? "cell $name/$level" : $message}]
}

if {[catch {read_verilog $netlist; link_design $level} message]} {
  verdict 0 "netlist $netlist" $message
  exit 1
}
set cells [get_cells *]
set physical [llength [get_cells -quiet -filter "ref_name =~ FILLER* || ref_name =~ TAPCELL* || ref_name =~ DECAP*" *]]
verdict 1 "netlist $netlist" "linked $level, [llength $cells] instances, $physical fill, tap or decap cells"

if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  if {[catch {read_spef -corner $corner $::env(SPEF)} message]} {
    verdict 0 "spef $::env(SPEF)" $message
    exit 1
  }
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp -line {^Found (\d+) unannotated drivers} $text -> open]
      || ![regexp -line {^Found (\d+) partially unannotated drivers} $text -> partial]} {
    verdict 0 "spef $::env(SPEF)" "no annotation counts in the report"
    exit 1
  }
  # Drivers whose net has no load (adder outputs left open) have nothing to
  # annotate; any other unannotated driver fails.
  set section ""
  set loaded {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section part; continue }
    if {$section ne "whole" || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    set net [expr {[llength $object] ? [get_nets -quiet -of_objects $object] : ""}]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 : 0}]
    if {$loads > 0} { lappend loaded $name }
  }
  verdict [expr {$partial == 0 && ![llength $loaded]}] "spef $::env(SPEF)" \
    "[llength $loaded] loaded drivers without parasitics, $partial in part, beside [expr {$open - [llength $loaded]}] that drive nothing[expr {[llength $loaded] ? ", first [lindex $loaded 0]" : ""}]"
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  verdict [expr {[string is double -strict $slack] && [string is double -strict $hold]}] "timing $level $corner" \
    "worst setup slack [format %.1f $slack] ps, hold [format %.1f $hold] ps with [file tail $::env(SDC)]"
}
exit [expr {$failed ? 1 : 0}]

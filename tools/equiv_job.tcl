# Job file of one eqcheck step (tclsh tools/equiv_job.tcl FILE key=value ..)
#
# kind=rtl compares the reference from gatesyn ref with a netlist; kind=netlist
# compares two netlists. Lists are separated by spaces.

set file [lindex $argv 0]
array set option {held "" threads 4 budget 600}
foreach word [lrange $argv 1 end] {
  if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} { error "equiv_job: no key=value in '$word'" }
  set option($key) $value
}
foreach key {kind top golden candidate boxes libraries clocks} {
  if {![info exists option($key)] || $option($key) eq ""} { error "equiv_job: no $key given" }
}

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set lines {}
lappend lines "input_paths:"
lappend lines "  - [quoted [list $option(golden) $option(boxes)]]"
lappend lines "  - [quoted [list $option(candidate) $option(boxes)]]"
lappend lines "verilog_design1_top: '$option(top)'"
lappend lines "verilog_design2_top: '$option(top)'"
lappend lines "liberty_files: [quoted $option(libraries)]"

# Registers are free, so that buffering, sizing and scan flops may differ,
# and each power-up of the netlist has to act as one of the golden design.
lappend lines "mode: replace"
lappend lines "golden_x: free"
if {$option(kind) eq "rtl"} { lappend lines "coarse_cells: true" }
lappend lines "clock: [quoted $option(clocks)]"

# With two clocks the control rule is off, so glitches and crossings are left
# to timing and the crossing check.
if {[llength $option(clocks)] > 1} { lappend lines "control_rule: off" }

# inferred clock gates stand for the enables of the RTL
lappend lines "clock_gates: as_enables"

if {$option(held) ne ""} {
  set pairs {}
  foreach item $option(held) {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=([01])$} $item -> name level]} { error "equiv_job: held input '$item' is not name=0 or name=1" }
    lappend pairs "$name: $level"
  }
  lappend lines "constants: {[join $pairs {, }]}"
}

lappend lines "threads: $option(threads)"
lappend lines "budget_wall_s: $option(budget)"
set name [file rootname [file tail $file]]
lappend lines "report_json: out/$name.json"
lappend lines "log_file: out/$name.log"
lappend lines "trace_vcd: out/$name.vcd"

set channel [open $file w]
puts $channel [join $lines "\n"]
close $channel

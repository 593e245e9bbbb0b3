# One mode of a level at one corner in the timer, from the hand-off netlist
# and parasitics: worst setup and hold slacks by path group, endpoint and
# port class, and with WRITE_SDC the constraints as read, written back
# without the helper

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
foreach file [list $::env(NETLIST) $::env(SPEF) $sdc] {
  if {![file readable $file]} { error "handoff_timing: missing $file" }
}

kit_read_lefs $block_macros
define_corners $corner
foreach lib [kit_cell_libs $corner] { read_liberty -corner $corner $lib }
foreach macro $block_macros { read_liberty -corner $corner [kit_macro_lib $macro $corner] }
read_verilog $::env(NETLIST)
link_design $block_top

set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner $corner $::env(SPEF)

# Rows of the table: the worst slack over every endpoint, of each path group
# (capture clock, path_delay for set_max_delay, async for recovery and
# removal), to the outputs of each port class, to the data pins of the
# registers and to the inputs of each macro, and from the inputs of each
# port class. A class is the port name up to the first underscore or index
# (frag0, req, res, axi, scan, ...).
proc port_class {port} {
  regexp {^([^_\[]+)} [get_full_name $port] -> class
  return $class
}

proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

proc group_name {end} {
  if {[$end is_path_delay]} { return path_delay }
  if {[$end is_gated_clock]} { return gating }
  if {[regexp {recovery|removal} [$end check_role]]} { return async }
  set clock [$end target_clk]
  if {$clock eq "" || $clock eq "NULL"} { return unclocked }
  return [get_name $clock]
}

proc group_worst {side} {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set name [group_name $end]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $rows $name] || $slack < [dict get $rows $name]} { dict set rows $name $slack }
  }
  return $rows
}

# An input whose fanout reaches the clock network (the test clock mux's
# select, a clock port of another mode) is no start point: its delay counts
# from a -reference_pin that it clocks itself, and a search from it does not
# end. Its paths still count in the rows by endpoint and by group.
set starts {}
set clocking {}
foreach port [all_inputs -no_clocks] {
  set reached [get_fanout -from $port -flat -trace_arcs all]
  if {1 in [lmap pin $reached { sta::is_clock $pin }]} {
    lappend clocking [get_full_name $port]
  } else {
    dict lappend starts [port_class $port] $port
  }
}

set outputs {}
foreach port [all_outputs] { dict lappend outputs [port_class $port] $port }

set ends [dict create registers [all_registers -data_pins]]
foreach macro $block_macros {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $macro" *] -filter "direction == input"] {
    if {![sta::is_clock $pin]} { lappend pins $pin }
  }
  if {[llength $pins]} { dict set ends $macro $pins }
}

set table [open $::env(OUT).tmp w]
puts $table "# $block_top $mode $corner, slack in ps, constraints $sdc"
puts $table "# all: every endpoint; group: each path group; out: to the outputs of a port class;"
puts $table "# end: to the data pins of the registers or the inputs of a macro; in: from the inputs of a port class"
puts $table "# inputs that reach the clock network, in no in: row: [expr {[llength $clocking] ? [join $clocking {, }] : {none}}]"
foreach side {max min} check {setup hold} {
  puts $table "all $check [worst -path_delay $side]"
  dict for {name slack} [group_worst $side] {
    puts $table "group:$name $check [format %.3f $slack]"
  }
  dict for {class ports} $outputs {
    puts $table "out:$class $check [worst -path_delay $side -to $ports]"
  }
  dict for {name pins} $ends {
    puts $table "end:$name $check [worst -path_delay $side -to $pins]"
  }
  dict for {class ports} $starts {
    puts $table "in:$class $check [worst -path_delay $side -from $ports]"
  }
}
close $table
file rename -force $::env(OUT).tmp $::env(OUT)

# Constraints as the timer holds them. The date line goes, so that the file
# changes only with its content.
if {[info exists ::env(WRITE_SDC)]} {
  set written $::env(WRITE_SDC)
  write_sdc $written.raw
  set reader [open $written.raw r]
  set lines [split [string trimright [read $reader] "\n"] "\n"]
  close $reader
  set kept {}
  lappend kept "# $block_top, $mode mode: the constraints of $sdc as the timer read them at the $corner corner,"
  lappend kept "# written by scripts/handoff_timing.tcl. Port delays count from the clock arrival at their"
  lappend kept "# -reference_pin, the register nearest the mean arrival at this corner."
  foreach line $lines {
    if {[regexp {^# (Created by write_sdc|\w{3} \w{3} +\d+ [\d:]+ \d{4})$} $line]} continue
    if {[regexp {^\s*source\s} $line] || [string match *at_mean_arrival* $line]} {
      error "handoff_timing: the written constraints still call the helper: $line"
    }
    if {[regexp {_(SS|FF|TT)_} $line]} {
      error "handoff_timing: the written constraints name one corner's library: $line"
    }
    lappend kept $line
  }
  set writer [open $written.tmp w]
  puts $writer [join $kept "\n"]
  close $writer
  file delete $written.raw
  file rename -force $written.tmp $written
}

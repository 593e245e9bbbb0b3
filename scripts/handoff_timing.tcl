# One mode of a level at one corner in the timer, from the hand-off netlist
# and parasitics: worst setup and hold slack overall and by port class, and
# with WRITE_SDC the constraints as read, written back without the helper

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

# Ports fall into classes by their name up to the first underscore or index
# (frag0, req, res, axi, scan, ...).
# The clock ports of every mode are left out: in a mode where such a port
# is data (scan_clk in func), a search from it ahead of the clock mux does
# not end.
set clock_ports {}
foreach file [glob constraints/$block_top.*.sdc] {
  set reader [open $file r]
  foreach {-> name} [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} [read $reader]] {
    lappend clock_ports $name
  }
  close $reader
}

proc port_classes {ports} {
  global clock_ports
  set classes {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    regexp {^([^_\[]+)} $name -> class
    dict lappend classes $class $port
  }
  return $classes
}

proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set table [open $::env(OUT).tmp w]
puts $table "# $block_top $mode $corner, slack in ps, constraints $sdc"
foreach side {max min} check {setup hold} {
  puts $table "all $check [worst -path_delay $side]"
  dict for {class ports} [port_classes [all_inputs -no_clocks]] {
    puts $table "in:$class $check [worst -path_delay $side -from $ports]"
  }
  dict for {class ports} [port_classes [all_outputs]] {
    puts $table "out:$class $check [worst -path_delay $side -to $ports]"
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
  lappend kept "# -reference_pin, the register nearest the mean arrival."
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

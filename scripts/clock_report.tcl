# Clock insertion delay and skew of one level at one corner, functional mode

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
set tag "$level $corner"

# inputs
set missing {}
foreach file [list $::env(DB) $::env(SPEF) $block_sdc] {
  if {![file readable $file]} { lappend missing $file }
}
foreach macro $block_macros {
  if {[catch {kit_macro_lib $macro $corner} lib] || $lib eq ""} { lappend missing "timing view of $macro" }
}
if {[llength $missing]} {
  puts "FAIL $tag inputs: missing [join $missing {, }]"
  exit 1
}

# design, constraints and parasitics, as the flow reads a built tree
kit_read_libs $block_macros $corner
read_db $::env(DB)
flow_constraints 1
read_spef -corner $corner $::env(SPEF)
tee -variable units -quiet "report_units"
if {![regexp -line {^\s*time 1ps$} $units]} { error "clock_report: the time unit is not 1 ps" }

# Annotation. Adder outputs that drive nothing have no net in the
# parasitics and are counted apart.
tee -variable annotation -quiet "report_parasitic_annotation -report_unannotated"
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "clock_report: no annotation counts in the report"
}
set section none
set open 0
set ports {}
set drivers {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section part; continue }
  if {$section ne "whole" || ![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [expr {[string first / $name] < 0}]
  set object [expr {$port ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {[llength $object] != 1} { error "clock_report: no driver $name in the design" }
  set net [get_nets -quiet -of_objects $object]
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads <= 0} {
    incr open
  } elseif {$port} {
    lappend ports $name
  } else {
    lappend drivers $name
  }
}
if {$open + [llength $ports] + [llength $drivers] != $listed} {
  error "clock_report: the annotation report counts $listed drivers and lists [expr {$open + [llength $ports] + [llength $drivers]}]"
}
set allowed $::env(PORT_UNANNOTATED)
set verdict [expr {[llength $drivers] == 0 && $partial == 0 && [llength $ports] <= $allowed ? "PASS" : "FAIL"}]
set line "$verdict $tag parasitics: [llength $drivers] drivers without parasitics, $partial in part,\
  [llength $ports] top ports (at most $allowed), beside $open outputs that drive nothing"
if {[llength $drivers] || [llength $ports]} { append line ", first [join [lrange [concat $drivers $ports] 0 2] {, }]" }
puts $line

# Arrival at a pin's rising edge by clock, as {early late} in ps from the
# clock's rising source edge. A clock that reaches the pin only through an
# inversion gives a rising edge of the pin from its falling edge and is left
# out. Any clocked edge of the pin sets clocked.
proc rising_arrivals {pin clocked_name} {
  upvar $clocked_name clocked
  tee -variable text -quiet [list report_arrival -digits 3 $pin]
  set clocked 0
  set found {}
  foreach line [split [string trim $text] "\n"] {
    if {[string match {\[INFO *} $line]} continue
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_early rise_late fall_early fall_late]} {
      error "clock_report: unparsed arrival of [get_full_name $pin]: $line"
    }
    foreach time [list $rise_early $rise_late $fall_early $fall_late] {
      if {$time ne "---"} {
        if {![string is double -strict $time]} { error "clock_report: unparsed arrival of [get_full_name $pin]: $line" }
        set clocked 1
      }
    }
    if {$mark ne "^" || $rise_early eq "---" || $rise_late eq "---"} continue
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    dict set found $clock [list [expr {$rise_early - $edge}] [expr {$rise_late - $edge}]]
  }
  return $found
}

# Clock pins by clock. Each pin counts midway between its early and late
# arrival, which takes out the derates, as the port budgets' mean arrival
# does. Clock gates are no sinks of the tree. The level's macros (memories in
# the slice, the slices at the top) are kept apart with all their clock pins,
# also a memory's write clock, which ends no register path.
set clock_names [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
set macro_cells [get_cells -quiet -filter "is_macro || is_memory" *]
foreach macro $block_macros {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
set macros {}
foreach cell $macro_cells { dict set macros [get_full_name $cell] [get_property $cell ref_name] }

set edge_triggered {}
foreach pin [all_registers -edge_triggered -clock_pins] { dict set edge_triggered [get_full_name $pin] 1 }
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macros [get_full_name $cell]] || [get_property $cell is_clock_gate]} continue
  lappend sinks [list $pin [expr {[dict exists $edge_triggered [get_full_name $pin]] ? "register" : "latch"}]]
}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin liberty_port]
    if {$port ne "" && [get_property $port is_clock]} { lappend sinks [list $pin macro] }
  }
}
set sinks [lsort -unique -index 0 $sinks]

set register_pins {}
set macro_pins {}
set unclocked {}
set latches 0
set inverted 0
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  set arrivals [rising_arrivals $pin clocked]
  if {!$clocked} {
    lappend unclocked $name
    continue
  }
  if {$kind eq "latch"} {
    incr latches
    continue
  }
  if {![dict size $arrivals]} {
    incr inverted
    continue
  }
  dict for {clock times} $arrivals {
    set arrival [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    if {$kind eq "macro"} {
      dict lappend macro_pins $clock [list $name $arrival [dict get $macros [get_full_name [get_cells -of_objects $pin]]]]
    } else {
      dict lappend register_pins $clock [list $name $arrival]
    }
  }
}
set verdict [expr {[llength $unclocked] ? "FAIL" : "PASS"}]
set line "$verdict $tag registers: [llength $unclocked] of [llength $sinks] register and macro clock pins without a clock arrival"
if {[llength $unclocked]} { append line ", first [join [lrange [lsort $unclocked] 0 2] {, }]" }
puts "$line; $latches latches checked for a clock only, $inverted pins on a falling clock edge left out"

# Figures per clock. The specification sets no skew limit at a level beyond
# the port registers, which sign-off checks, so the figures are reported and
# not judged. A clock fails where it reaches no register, is not propagated
# or leaves a register with no network delay.
set table [open $out.table w]
puts $table [format "%-8s %-6s %9s %8s %8s %8s %8s %7s %8s %8s" clock corner registers min mean max skew macros min max]
set macro_list [open $out.macros w]
puts $macro_list [format "%-8s %-6s %-44s %-20s %8s" clock corner "clock pin" macro arrival]
foreach clock $clock_names {
  set propagated [get_property [get_clocks $clock] is_propagated]
  set pins [expr {[dict exists $register_pins $clock] ? [dict get $register_pins $clock] : {}}]
  set macros [expr {[dict exists $macro_pins $clock] ? [lsort -index 0 [dict get $macro_pins $clock]] : {}}]
  set count [llength $pins]
  set ideal [llength [lmap entry $pins { if {[lindex $entry 1] > 0} continue; set entry }]]
  if {$count} {
    set sorted [lsort -real -index 1 $pins]
    lassign [lindex $sorted 0] first_pin low
    lassign [lindex $sorted end] last_pin high
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins { lindex $entry 1 }]] / $count}]
    set figures [format "insertion %.1f min, %.1f mean, %.1f max, skew %.1f ps" $low $mean $high [expr {$high - $low}]]
    set row [format "%-8s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
  } else {
    set figures "no figures"
    set row [format "%-8s %-6s %9d %8s %8s %8s %8s" $clock $corner 0 - - - -]
  }
  if {[llength $macros]} {
    set times [lsort -real [lmap entry $macros { lindex $entry 1 }]]
    set kinds [lsort -unique [lmap entry $macros { lindex $entry 2 }]]
    append figures [format ", %d macro clock pins (%s) at %.1f to %.1f ps" [llength $macros] [join $kinds {, }] [lindex $times 0] [lindex $times end]]
    append row [format " %7d %8.1f %8.1f" [llength $macros] [lindex $times 0] [lindex $times end]]
    foreach entry $macros {
      puts $macro_list [format "%-8s %-6s %-44s %-20s %8.1f" $clock $corner [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
    }
  } else {
    append row [format " %7d %8s %8s" 0 - -]
  }
  puts $table $row

  set faults {}
  if {!$propagated} { lappend faults "not propagated" }
  if {!$count} { lappend faults "no registers" }
  if {$ideal} { lappend faults "$ideal registers with no clock network delay" }
  if {[llength $faults]} {
    puts "FAIL $tag $clock: [join $faults {, }]; $count registers, $figures"
  } else {
    puts "PASS $tag $clock: $count registers, $figures; earliest $first_pin, latest $last_pin"
  }
}
close $table
close $macro_list

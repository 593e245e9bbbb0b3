# Flat timing of rop_cluster in one mode at one corner, each slice copy on the
# slice's own routed netlist and parasitics.
# Environment: MODE, CORNER, SDC, HANDOFF_SDC (the top's hand-off constraints
# of this mode and corner), TOP_NETLIST, TOP_SPEF, SLICE_NETLIST, SLICE_SPEFS
# (pairs of slice instance and parasitics file), PORT_UNANNOTATED (top ports
# that may go without parasitics), GAP_LIMIT (ps between the levels' mean
# register arrivals) and OUT (prefix of the results).

source flow/lib/kit.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set slice_spefs $::env(SLICE_SPEFS)
set tag "$mode $corner"
if {![dict size $slice_spefs]} { error "flat_timing: no slice copies given" }

foreach file [concat $::env(SDC) $::env(HANDOFF_SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) [dict values $slice_spefs]] {
  if {![file readable $file]} { error "flat_timing: no file $file" }
}

# design, linked with its hierarchy
# The slices come from their netlist, so their own timing views are not read.
set macros {fakeram_256x64 fakeregfile_128x64}
kit_read_lefs $macros
kit_read_libs $macros $corner
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rop_cluster

set untimed {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {![llength [get_lib_cells -quiet -of_objects $cell]]} { lappend untimed [get_full_name $cell] }
}
if {[llength $untimed]} { error "flat_timing: [llength $untimed] cells have no timing view, first [lrange $untimed 0 2]" }

# Linking makes a module of its own for every copy after the first.
dict for {instance file} $slice_spefs {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ni [list rop_slice rop_slice_$instance]} {
    error "flat_timing: $instance is no instance of rop_slice"
  }
}

# parasitics
read_spef $::env(TOP_SPEF)
dict for {instance file} $slice_spefs {
  read_spef -path $instance $file
}

# Annotation. Outputs that drive nothing (the adders' unused carry and sum)
# have no net in the parasitics and are counted apart.
tee -variable annotation -quiet "report_parasitic_annotation -report_unannotated"
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: no annotation counts in the report"
}
set section none
set open 0
set ports {}
set drivers {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section part; continue }
  if {$section ne "whole" || ![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[string first / $name] < 0} {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] != 1} { error "flat_timing: no driver $name in the design" }
  set net [get_nets -quiet -of_objects $object]
  set others 0
  if {[llength $net]} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others <= 0} {
    incr open
  } elseif {[string first / $name] < 0} {
    lappend ports $name
  } else {
    lappend drivers $name
  }
}
if {$open + [llength $ports] + [llength $drivers] != $listed} {
  error "flat_timing: the annotation report counts $listed drivers and lists [expr {$open + [llength $ports] + [llength $drivers]}]"
}
set allowed $::env(PORT_UNANNOTATED)
set verdict [expr {[llength $drivers] == 0 && $partial == 0 && [llength $ports] <= $allowed ? "PASS" : "FAIL"}]
set line "$verdict $tag parasitics: [llength $drivers] drivers without parasitics, $partial in part,\
  [llength $ports] top ports (at most $allowed), beside $open outputs that drive nothing"
if {[llength $drivers] || [llength $ports]} { append line ", first [lrange [concat $drivers $ports] 0 2]" }
puts $line

# Port budgets count from the register nearest the mean clock arrival. Flat,
# that mean would take in the slices' registers, which the top's sign-off
# and its hand-off constraints never see, and the reference would move. The
# copy of the constraints read here therefore names the reference register
# of each clock that the hand-off constraints of this mode and corner name.
set reader [open $::env(HANDOFF_SDC) r]
set handoff_text [read $reader]
close $reader
set references {}
foreach line [split $handoff_text "\n"] {
  if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> side clock pin]} {
    dict set references $clock $pin 1
  }
}
if {![dict size $references]} { error "flat_timing: no reference pin in $::env(HANDOFF_SDC)" }
dict for {clock pins} $references {
  if {[dict size $pins] != 1} { error "flat_timing: $::env(HANDOFF_SDC) names [dict size $pins] reference pins for $clock" }
  dict set references $clock [lindex [dict keys $pins] 0]
}

set reader [open $::env(SDC) r]
set sdc_text [read $reader]
close $reader
set calls [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $sdc_text]
if {![llength $calls]} { error "flat_timing: $::env(SDC) sets no port delay against the mean clock arrival" }
foreach {call clock} $calls {
  if {![dict exists $references $clock]} { error "flat_timing: $::env(HANDOFF_SDC) names no reference pin for $clock" }
  set words "-clock $clock -reference_pin \[get_pins \{[dict get $references $clock]\}\]"
  set sdc_text [string map [list $call "\[list $words\]"] $sdc_text]
}
set sdc_copy $out.sdc
set writer [open $sdc_copy w]
puts -nonewline $writer $sdc_text
close $writer

# constraints of the mode, clocks as routed
# A first update of the timing comes ahead of them, so that its messages on
# the parasitics stay out of theirs.
worst_slack -max
set ::clock_tree_built 1
tee -variable sdc_log -quiet "read_sdc $sdc_copy"
set_propagated_clock [all_clocks]
source $kit_rc
tee -variable units -quiet "report_units"
if {![regexp -line {^\s*time 1ps$} $units]} { error "flat_timing: the time unit is not 1 ps" }

# The functional constraints give the lockup latches' hops into the slices
# two cycles, with -to at the slices' scan inputs. Flat, those are
# hierarchical pins, which end no path, so the timer drops the exception with
# a warning and the same one is put through them instead.
if {$mode eq "func"} {
  set scan_inputs [get_pins [lmap instance [dict keys $slice_spefs] { string cat $instance {/scan_in[*]} }]]
  set_multicycle_path 2 -setup -through $scan_inputs
  set_multicycle_path 1 -hold -through $scan_inputs
}
set warnings {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line] && !($mode eq "func" && [regexp {'u_slice\d+/scan_in\[} $line])} {
    lappend warnings $line
  }
}
dict for {clock pin} $references {
  if {[llength [get_pins -quiet $pin]] != 1} { lappend warnings "no reference pin $pin of $clock in the flat design" }
}
set verdict [expr {[llength $warnings] ? "FAIL" : "PASS"}]
set line "$verdict $tag constraints: [llength $warnings] warnings from $::env(SDC) with the reference registers of $::env(HANDOFF_SDC)"
if {[llength $warnings]} { append line ", first [lindex $warnings 0]" }
puts $line

# setup and hold
# The detail goes to OUT.rpt, and the worst path of each check to OUT.worst.
set report [open $out.rpt w]
set worst_paths [open $out.worst w]
puts $report "== $tag: parasitics\n$annotation"
puts $report "== $tag: constraints\n$sdc_log"

# Clock arrival at a register's clock pin, midway between early and late,
# from the clock's rising edge; empty where the clock doesn't reach it.
proc register_arrival {pin clock} {
  set head "($clock ^) r "
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  tee -variable text -quiet [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2 - $rise}]
}

# Port paths go into a group for each port class and direction (the name up
# to its first underscore or index: frag0, req, res, axi, ...).
set classes {}
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
  set by_class {}
  foreach port $ports {
    regexp {^([^_\[]+)} [get_full_name $port] -> class
    dict lappend by_class $class $port
  }
  dict for {class members} $by_class {
    set group ${direction}_$class
    if {$direction eq "in"} {
      group_path -name $group -from $members
    } else {
      group_path -name $group -to $members
    }
    lappend classes $group
  }
}

foreach {check delay} {setup max hold min} {
  tee -variable paths -quiet "report_checks -path_delay $delay -format full_clock_expanded -sort_by_slack -group_path_count 1 -digits 2"
  puts $report "== $tag: worst $check path of each group\n$paths"
  set judged {}
  set ports {}
  set from [string first "Startpoint: " $paths]
  while {$from >= 0} {
    set to [string first "slack (" $paths $from]
    if {$to < 0} { error "flat_timing: a $check path without slack in the report" }
    set block [string range $paths $from [expr {[string first "\n" $paths $to] - 1}]]
    if {![regexp -line {^Startpoint: (\S+)} $block -> start] || ![regexp -line {^Endpoint: (\S+)} $block -> end]
        || ![regexp -line {^Path Group: (\S+)} $block -> group]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $block -> slack]} {
      error "flat_timing: unparsed $check path in the report"
    }
    set entry [list $slack $start $end $group $block]
    if {$group in $classes} { lappend ports $entry } else { lappend judged $entry }
    set from [string first "Startpoint: " $paths $to]
  }
  set overall [worst_slack -$delay]
  set lowest [lindex [lsort -real -index 0 [concat $judged $ports]] 0 0]
  if {abs($lowest - $overall) > 0.01} {
    error "flat_timing: the worst $check path has $lowest ps, and the worst slack is $overall ps"
  }

  if {![llength $judged]} {
    puts "FAIL $tag $check: no constrained path between registers"
  } else {
    lassign [lindex [lsort -real -index 0 $judged] 0] slack start end group block
    puts $worst_paths "\n== $tag $check: worst path between registers\n$block"
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "%s %s %s: WNS %.2f ps between registers, worst path %s to %s (group %s)" $verdict $tag $check $slack $start $end $group]
  }

  # Every port path against its budget, from the reference registers above.
  if {![llength $ports]} {
    puts "FAIL $tag port $check: no constrained port path"
    continue
  }
  set timed {}
  foreach entry [lsort -real -index 0 $ports] {
    lassign $entry slack start end group block
    lappend timed $group
    puts $worst_paths "\n== $tag port $check: worst path of $group\n$block"
    regexp {^([a-z]+)_(.*)$} $group -> direction class
    puts [format "%s port %s by class: %s %s %.2f ps, worst path %s to %s" $tag $check $direction $class $slack $start $end]
  }
  set untimed {}
  foreach group $classes {
    if {$group ni $timed} { lappend untimed $group }
  }
  lassign [lindex [lsort -real -index 0 $ports] 0] slack start end group block
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s %s port %s: WNS %.2f ps over %d port groups, worst path %s to %s (group %s); no %s path in %s" \
    $verdict $tag $check $slack [llength $timed] $start $end $group $check [expr {[llength $untimed] ? [join $untimed {, }] : "none"}]]
}

# Mean clock arrival of each level's registers, which the top's clock script
# balances, and the reference registers' own arrivals. The distance between
# the two means is judged.
set core_clock [expr {$mode eq "func" ? "clk" : "scan_clk"}]
set arrivals {top {} slices {}}
set unclocked 0
set others 0
foreach pin [all_registers -rise_clock [get_clocks $core_clock] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
  set at [register_arrival $pin $core_clock]
  if {$at eq ""} {
    tee -variable text -quiet [list report_arrival -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r -?[0-9.]+:} $text]} { incr others } else { incr unclocked }
    continue
  }
  set level [expr {[regexp {^u_slice\d+/} [get_full_name $pin]] ? "slices" : "top"}]
  dict lappend arrivals $level $at
}
set means {}
dict for {level times} $arrivals {
  if {![llength $times]} { error "flat_timing: no register arrivals of $core_clock in the $level" }
  dict set means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set gap [expr {[dict get $means top] - [dict get $means slices]}]
set limit $::env(GAP_LIMIT)
set verdict [expr {abs($gap) <= $limit ? "PASS" : "FAIL"}]
set line [format "%s %s level gap: top registers %.1f ps (%d), slice registers %.1f ps (%d), top later by %.1f ps (at most %s ps either way), %d on derived clocks left out, %d without an arrival" \
  $verdict $tag [dict get $means top] [llength [dict get $arrivals top]] [dict get $means slices] \
  [llength [dict get $arrivals slices]] $gap $limit $others $unclocked]
puts $line
puts $report "== $line"

dict for {clock pin} $references {
  set at [register_arrival [get_pins $pin] $clock]
  set line "$tag reference of $clock: $pin at [expr {$at eq "" ? "no arrival" : [format "%.1f ps" $at]}]"
  puts $line
  puts $report "== $line"
  puts $worst_paths $line
}

# the slices' own endpoints, for comparison with the slice alone
foreach {check delay} {setup max hold min} {
  tee -variable ends -quiet "report_checks -path_delay $delay -format end -sort_by_slack -group_path_count 5000"
  if {[regexp -line {^(u_slice\d+/\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $ends -> end slack]} {
    set line "$tag $check inside the slices: worst $slack ps at $end"
  } else {
    set line "$tag $check inside the slices: none among the 5000 worst endpoints"
  }
  puts $line
  puts $report "== $line"
}
close $report
close $worst_paths

# Timing view of the level at one corner, for the level above. Each corner
# has a session of its own: with several loaded, every view would get the
# slow corner's clock-to-output.

set corner $::env(CORNER)
kit_read_libs $block_macros $corner
read_db $flow_build/6_final.odb
flow_view_constraints $flow_build/views
read_spef -corner $corner $flow_build/6_final_$corner.spef

report_checks -path_delay max -format full_clock_expanded > $flow_reports/liberty_$corner.rpt
report_checks -path_delay min -format full_clock_expanded >> $flow_reports/liberty_$corner.rpt
write_timing_model -corner $corner -library_name ${block_top}_$corner $flow_build/${block_top}_$corner.lib.tmp

# Other modes whose clocks enter on ports that the functional mode leaves
# unclocked (scan_clk at the top) add those clock pins to the view, with
# their insertion and every arc related to them. At the slice the scan clock
# comes in on clk, whose arcs the functional view already has, so its view
# stays as it was.
proc liberty_groups {lines} {
  set depth 0
  set groups {}
  set start -1
  set index 0
  foreach line $lines {
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]
    if {$depth == 1 && $opened > $closed} { set start $index }
    incr depth [expr {$opened - $closed}]
    if {$depth == 1 && $start >= 0} {
      lappend groups [list $start $index]
      set start -1
    }
    incr index
  }
  return $groups
}

proc liberty_read {file} {
  set reader [open $file r]
  set lines [split [string trimright [read $reader] "\n"] "\n"]
  close $reader
  return $lines
}

# Pin groups of the cell, by pin name: {first last} line indices. A bus
# holds the pins of its bits one level deeper.
proc liberty_pins {lines} {
  set pins {}
  set depth 0
  set index 0
  foreach line $lines {
    if {![info exists pin] && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set start $index
      set pin $name
      set outer $depth
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[info exists pin] && $depth == $outer} {
      dict set pins $pin [list $start $index]
      unset pin
    }
    incr index
  }
  return $pins
}

# Timing groups of a pin that are related to one of the clock ports.
proc liberty_related {lines first last clocks} {
  set found {}
  set depth 0
  for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $lines $index]
    if {$depth == 1 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} { set start $index; set related "" }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[info exists start] && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} { set related $name }
    if {$depth == 1 && [info exists start]} {
      if {$related in $clocks} { lappend found {*}[lrange $lines $start $index] }
      unset start
    }
  }
  return $found
}

set view_modes {}
foreach file [lsort [glob -nocomplain constraints/$block_top.*.sdc]] {
  if {$file ne $block_sdc} { lappend view_modes [lindex [split [file tail $file] .] end-1] $file }
}
set func_clock_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]

foreach {mode file} $view_modes {
  set reader [open $file r]
  set text [read $reader]
  close $reader
  set copy $flow_build/views/$block_top.$mode.view.sdc
  set writer [open $copy w]
  puts -nonewline $writer [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
  close $writer

  # A new mode replaces the functional one and its constraints.
  set_mode $mode
  set ::clock_tree_built 1
  read_sdc $copy
  set new_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[llength [get_ports -quiet $name]] && $name ni $func_clock_ports} { lappend new_ports $name }
    }
  }
  if {![llength $new_ports]} continue
  puts "liberty: $mode adds clock pins [join $new_ports {, }]"

  report_checks -path_delay max -format full_clock_expanded >> $flow_reports/liberty_$corner.rpt
  report_checks -path_delay min -format full_clock_expanded >> $flow_reports/liberty_$corner.rpt
  set extra $flow_build/${block_top}_${corner}_$mode.lib.tmp
  write_timing_model -corner $corner -library_name ${block_top}_$corner $extra

  # The mode's tables get templates of their own names.
  set base [liberty_read $flow_build/${block_top}_$corner.lib.tmp]
  set added [liberty_read $extra]
  set templates {}
  foreach group [liberty_groups $added] {
    lassign $group first last
    if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} [lindex $added $first] -> name]} {
      lappend templates $name
      foreach line [lrange $added $first $last] { lappend template_lines [string map [list "($name)" "(${mode}_$name)"] $line] }
    }
  }
  set renamed {}
  foreach line $added {
    if {[regexp {\((\w+)\)\s*\{\s*$} $line -> name] && $name in $templates} {
      set line [string map [list "($name)" "(${mode}_$name)"] $line]
    }
    lappend renamed $line
  }
  set added $renamed

  # Clock pins of the mode whole, its arcs on every other pin. Edits go from
  # the last line up, so that the earlier indices hold.
  set added_pins [liberty_pins $added]
  set edits {}
  dict for {pin span} [liberty_pins $base] {
    lassign $span first last
    if {![dict exists $added_pins $pin]} { error "liberty: $mode view has no pin $pin" }
    lassign [dict get $added_pins $pin] added_first added_last
    if {$pin in $new_ports} {
      lappend edits [list $first $last [lrange $added $added_first $added_last]]
    } else {
      set arcs [liberty_related $added $added_first $added_last $new_ports]
      if {[llength $arcs]} { lappend edits [list $last [expr {$last - 1}] $arcs] }
    }
  }
  set last_template -1
  foreach group [liberty_groups $base] {
    lassign $group first last
    if {[regexp {^\s*lu_table_template} [lindex $base $first]]} { set last_template $last }
  }
  if {$last_template < 0} { error "liberty: no table templates in the functional view" }
  lappend edits [list [expr {$last_template + 1}] $last_template $template_lines]
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last lines
    set base [lreplace $base $first $last {*}$lines]
  }
  set writer [open $flow_build/${block_top}_$corner.lib.tmp w]
  puts $writer [join $base "\n"]
  close $writer
  file delete $extra
  unset template_lines
}

file rename -force $flow_build/${block_top}_$corner.lib.tmp $flow_build/${block_top}_$corner.lib

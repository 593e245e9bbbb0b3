# rop_cluster clock tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports build/$::env(LEVEL)/reports

# Insertion delay inside a slice at the slow corner, from its clock pin to its
# registers: the mean of the shortest and longest clock-tree paths of the
# slice's timing view at the slew that the trunk gives its clock pin. Until
# the view is written, it is read from the slice's own clock-tree report: the
# mean, over the registers of its reported paths at the slow corner, of the
# arrival at the register less the arrival at the clock pin.
proc slice_insertion_from_view {view pin slew} {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set tables {}
  foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set tables $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { set start [string first "pin($pin)" $text] }
  if {$start < 0} { error "clock: no pin $pin in $view" }
  set figures {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> table values]} {
      error "clock: no $kind on $pin in $view"
    }
    set index [dict get $tables $table]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index $i-1]
        set high [lindex $index $i]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend figures $value
  }
  lassign $figures shortest longest
  return [list [expr {($shortest + $longest) / 2}] "$view at $slew ps" $shortest $longest]
}

proc slice_insertion_from_report {report} {
  if {![file exists $report]} { error "clock: no slice report $report" }
  set channel [open $report r]
  set corner ""
  set pin_time ""
  set samples {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Corner: (\S+)} $line -> corner]} { set pin_time ""; continue }
    if {$corner ne "slow"} continue
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) \^ clk \(in\)} $line -> time]} {
      set pin_time $time
    } elseif {$pin_time ne "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) \^ \S+/CLK \((SDFH|DFFH)} $line -> time]} {
      lappend samples [expr {$time - $pin_time}]
      set pin_time ""
    }
  }
  close $channel
  if {[llength $samples] < 10} { error "clock: [llength $samples] register arrivals at the slow corner in $report, too few" }
  return [list [expr {[tcl::mathop::+ {*}$samples] / [llength $samples]}] "[llength $samples] register arrivals in $report" \
    [tcl::mathfunc::min {*}$samples] [tcl::mathfunc::max {*}$samples]]
}

# latest arrival of a rising clock at a pin, at one corner, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock: no arrival of clk at $pin at the $corner corner"
  }
  return $late
}

# mean register arrival of the top's own tree at one corner, in ps
proc top_arrival {corner} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  return [mean_clock_arrival clk $corner]
}

proc place_near {inst x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_near $buffer $x $y
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set view [kit_macro_lib $block_slice slow]
if {$view ne ""} {
  lassign [slice_insertion_from_view $view $block_slice_clock_pin $block_slice_clock_slew] insertion source shortest longest
} else {
  lassign [slice_insertion_from_report $block_slice_clock_report] insertion source shortest longest
}
set insertion_text [format "slice insertion at the slow corner: %.1f ps (%.1f to %.1f), from %s" \
  $insertion $shortest $longest $source]
puts "clock: $insertion_text"

# Each slice has a deep tree of its own behind its clock pin, so the slices
# come off the root while the builder grows the spine's tree over the top's
# registers, latches and gates, and get a trunk of their own afterwards.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_slice} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $slices]
set root_net [[[lindex $slices 0] findITerm $block_slice_clock_pin] getNet]
foreach inst $slices { [$inst findITerm $block_slice_clock_pin] disconnect }
set root_driver ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} { set root_driver [$iterm getInst] }
}
if {$root_driver eq ""} { error "clock: the slices' clock net [$root_net getName] has no driver" }
set root_box [$root_driver getBBox]
set root_x [expr {[$root_box xCenter] / double($units)}]
set root_y [expr {[$root_box yCenter] / double($units)}]

# Gates whose enable comes late from a port. Each is split into copies with
# one group of nearby registers each, so that the tree can place every copy
# next to its registers instead of one copy far ahead of a deep subtree.
proc split_clock_gate {name size} {
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { set gate [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$gate eq "NULL"} { error "clock: no clock gate $name" }
  set base [regsub -all {[][\\]} $name _]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  # groups follow the longer side of the registers' spread
  set xs [lmap entry $sinks { lindex $entry 1 }]
  set ys [lmap entry $sinks { lindex $entry 2 }]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $along $sinks]
  set groups [expr {max(1, round(double([llength $sinks]) / $size))}]
  for {set k 0} {$k < $groups} {incr k} {
    set group [lrange $sinks [expr {$k * [llength $sinks] / $groups}] [expr {($k + 1) * [llength $sinks] / $groups - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]))}]
    if {$k == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] ${base}_copy_$k]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block ${base}_gclk_copy_$k]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach entry $group {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  puts "clock: $name split into $groups gates of about $size registers"
}
foreach name $block_split_clock_gates { split_clock_gate $name $block_split_gate_size }
detailed_placement

# the top's own tree
clock_tree_synthesis -buf_list $block_clock_buffers -root_buf $block_clock_root_buffer \
  -sink_clustering_enable -balance_levels {*}$::env(PNR_CTS_OPTIONS)

# The cell that the builder put at the root, between the mux and the tree.
set tree_root ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} { lappend tree_root [$iterm getInst] }
}
# The builder may hang its first level straight on the root net. Those cells
# then get one buffer of their own, so that the spine's tree has a single
# input that delay cells can be put in front of.
if {[llength $tree_root] > 1} {
  set spine_net [clock_net clock_spine_root]
  foreach inst $tree_root {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $spine_net
  }
  set tree_root [add_buffer clock_spine_root $block_clock_root_buffer $root_net $spine_net $root_x $root_y]
  detailed_placement
} elseif {[llength $tree_root] == 1} {
  set tree_root [lindex $tree_root 0]
} else {
  error "clock: the root net feeds no cell after the tree"
}

# Slice trunk: a buffer at the root, then one in the spine for each column,
# midway between the clock pins of its lower and upper slice.
set trunk_net [clock_net slice_clock_trunk]
set trunk_root [add_buffer slice_clock_root $block_slice_trunk_buffer $root_net $trunk_net $root_x $root_y]
set columns {}
foreach inst $slices {
  lassign [[$inst findITerm $block_slice_clock_pin] getAvgXY] found x y
  if {!$found} { error "clock: no place for the clock pin of [$inst getName]" }
  dict lappend columns [expr {round($x)}] [list $inst $y]
}
set index 0
dict for {x entries} $columns {
  set net [clock_net slice_clock_$index]
  set middle [expr {([lindex $entries 0 1] + [lindex $entries end 1]) / 2.0 / $units}]
  set column_buffer [add_buffer slice_clock_column_$index $block_slice_trunk_buffer $trunk_net $net \
    [expr {$x / double($units)}] $middle]
  foreach entry $entries { [[lindex $entry 0] findITerm $block_slice_clock_pin] connect $net }
  lappend column_buffers $column_buffer
  incr index
}
detailed_placement

# Balance: the slices' registers see the column buffers' arrival plus their
# own insertion, the spine's registers the tree's mean. Delay cells go in
# front of the trunk or of the tree, whichever is early, until the two are
# within half a delay cell.
proc slice_arrival {column_buffers corner} {
  set total 0.0
  foreach buffer $column_buffers { set total [expr {$total + [clock_arrival [$buffer getName]/Y $corner]}] }
  return [expr {$total / [llength $column_buffers]}]
}
set delays 0
set early ""
while 1 {
  set top [top_arrival slow]
  set slice [expr {[slice_arrival $column_buffers slow] + $insertion}]
  set gap [expr {$top - $slice}]
  puts [format "clock: spine registers at %.1f ps, slice registers at %.1f ps, gap %.1f ps" $top $slice $gap]
  if {abs($gap) <= $block_clock_balance} break
  if {[info exists step] && abs($gap) < $step / 2} break
  if {$delays >= $block_clock_delay_limit} { error "clock: $delays delay cells and still [format %.1f $gap] ps apart" }
  set early [expr {$gap > 0 ? $trunk_root : $tree_root}]
  set input [[$early findITerm A] getNet]
  # A net may not share its instance's name: the netlist puts both in one
  # namespace, and a reader then leaves the net without parasitics.
  set net [clock_net clock_delayed_$delays]
  add_buffer clock_delay_$delays $block_clock_delay_buffer $input $net $root_x $root_y
  [$early findITerm A] disconnect
  [$early findITerm A] connect $net
  detailed_placement
  incr delays
  set after [expr {[top_arrival slow] - [slice_arrival $column_buffers slow] - $insertion}]
  set step [expr {abs($gap - $after)}]
}

# the trunk's and delay cells' supplies
global_connect

# report
set channel [open $reports/5_cts_clock.rpt w]
puts $channel $insertion_text
if {$delays} {
  puts $channel "delay cells: $delays $block_clock_delay_buffer in front of [$early getName]"
} else {
  puts $channel "delay cells: none"
}
foreach corner $kit_corners {
  puts $channel [format "%s: spine registers, mean arrival %.1f ps" $corner [top_arrival $corner]]
  foreach inst $slices {
    set net [[$inst findITerm $block_slice_clock_pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    puts $channel [format "%s: %s clock pin from %s at %.1f ps" $corner [$inst getName] $driver [clock_arrival $driver/Y $corner]]
  }
}
puts $channel [format "slow: slice registers, pins and insertion, mean %.1f ps; gap to the spine %.1f ps" $slice $gap]
close $channel

# rop_cluster clock tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports build/$::env(LEVEL)/reports

# Insertion delay inside a slice at the slow corner, from its clock pin to its
# registers, by slew at the pin. The slice's timing view gives only its
# shortest and longest clock-tree paths, whose middle lies 22 ps above the
# registers' mean because the memories' clock pins come last, so the figure
# is timed on the slice's routed tree and parasitics (slice_clock.tcl).
proc slice_insertion_table {file} {
  if {![file readable $file]} { error "clock: no slice insertion table $file" }
  set channel [open $file r]
  set table {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^slew (\S+) insertion (\S+) registers} $line -> slew insertion]} { lappend table [list $slew $insertion] }
  }
  close $channel
  if {[llength $table] < 2} { error "clock: [llength $table] rows in $file" }
  return [lsort -real -index 0 $table]
}

proc slice_insertion {table slew} {
  set below [lindex $table 0]
  foreach row [lrange $table 1 end] {
    set above $row
    if {$slew <= [lindex $row 0]} break
    set below $row
  }
  lassign $below low_slew low
  lassign $above high_slew high
  return [expr {$low + ($slew - $low_slew) * ($high - $low) / ($high_slew - $low_slew)}]
}

# Arrival of a rising clock at a pin, at one corner, in ps, midway between
# early and late as the mean register arrival is taken
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock: no arrival of clk at $pin at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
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

set insertion_table [slice_insertion_table $block_slice_clock_table]
set insertion_text "slice insertion at the slow corner from $block_slice_clock_table:\
  [join [lmap row $insertion_table { format "%.1f ps at %s ps" [lindex $row 1] [lindex $row 0] }] {, }]"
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

# Balance: the slices' registers see their clock pin's arrival plus their
# own insertion at the pin's slew, the spine's registers the tree's mean.
# Delay cells go in front of the trunk or of the tree, whichever is early,
# until the two are within the balance figure or half a delay cell.
proc slice_arrival {slices pin table corner} {
  set total 0.0
  foreach inst $slices {
    set name [$inst getName]/$pin
    set slew [get_property [get_pins $name] slew_max]
    set total [expr {$total + [clock_arrival $name $corner] + [slice_insertion $table $slew]}]
  }
  return [expr {$total / [llength $slices]}]
}

proc balance_gap {slices pin table} {
  set top [top_arrival slow]
  set slice [slice_arrival $slices $pin $table slow]
  return [list [expr {$top - $slice}] $top $slice]
}

set delays 0
set early ""
while 1 {
  lassign [balance_gap $slices $block_slice_clock_pin $insertion_table] gap top slice
  puts [format "clock: spine registers at %.1f ps, slice registers at %.1f ps, gap %.1f ps" $top $slice $gap]
  if {abs($gap) <= $block_clock_balance} break
  if {[info exists step] && abs($gap) < $step / 2} break
  if {$delays >= $block_clock_delay_limit} { error "clock: $delays delay cells and still [format %.1f $gap] ps apart" }
  set early [expr {$gap > 0 ? $trunk_root : $tree_root}]
  set input [[$early findITerm A] getNet]
  # A net may not share its instance's name: the netlist puts both in one
  # namespace, and a reader then leaves the net without parasitics.
  set net [clock_net clock_delayed_$delays]
  set last_delay [add_buffer clock_delay_$delays $block_clock_delay_buffer $input $net $root_x $root_y]
  [$early findITerm A] disconnect
  [$early findITerm A] connect $net
  detailed_placement
  incr delays
  set step [expr {abs($gap - [lindex [balance_gap $slices $block_slice_clock_pin $insertion_table] 0])}]
}

# A delay cell moves the balance by about 30 ps, so the last one takes the
# buffer that leaves the smallest gap.
set trim $block_clock_delay_buffer
if {$delays && abs($gap) > $block_clock_trim} {
  set best [list [expr {abs($gap)}] $block_clock_delay_buffer]
  foreach master $block_clock_trim_buffers {
    $last_delay swapMaster [[ord::get_db] findMaster $master]
    set trial [lindex [balance_gap $slices $block_slice_clock_pin $insertion_table] 0]
    puts [format "clock: last delay cell %s, gap %.1f ps" $master $trial]
    if {abs($trial) < [lindex $best 0]} { set best [list [expr {abs($trial)}] $master] }
  }
  set trim [lindex $best 1]
  $last_delay swapMaster [[ord::get_db] findMaster $trim]
  detailed_placement
  lassign [balance_gap $slices $block_slice_clock_pin $insertion_table] gap top slice
  puts [format "clock: spine registers at %.1f ps, slice registers at %.1f ps, gap %.1f ps" $top $slice $gap]
}

# the trunk's and delay cells' supplies
global_connect

# The top's chains were stitched by place before the tree. Shifts between
# leaves took about 5,500 hold delay cells (run cluster-route-29), so each
# chain now runs through the flops of one leaf after another.
set record [open $reports/scan_chains.txt w]
set hops [scan_order_by_clock $block_scan_chains $block_scan_in $block_scan_out $block_sync_first_stage $record]
close $record
puts "clock: scan chains ordered by clock leaf, $hops hops between leaves"

# report
set channel [open $reports/5_cts_clock.rpt w]
puts $channel $insertion_text
if {$delays} {
  puts $channel "delay cells: $delays in front of [$early getName], the last one $trim, the others $block_clock_delay_buffer"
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
    puts $channel [format "%s: %s clock pin from %s at %.1f ps" $corner [$inst getName] $driver \
      [clock_arrival [$inst getName]/$block_slice_clock_pin $corner]]
  }
}
puts $channel [format "slow: slice registers, pins and insertion, mean %.1f ps; spine later by %.1f ps" $slice $gap]
close $channel

# rop_cluster clock tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports build/$::env(LEVEL)/reports

# Insertion delay inside a slice at each corner, from its clock pin to its
# registers, by slew at the pin. The slice's timing view gives only its
# shortest and longest clock-tree paths, whose middle lies 22 ps above the
# registers' mean because the memories' clock pins come last, so the figure
# is timed on the slice's routed tree and parasitics (slice_clock.tcl).
proc slice_insertion_table {file} {
  if {![file readable $file]} { error "clock: no slice insertion table $file" }
  set channel [open $file r]
  set tables {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+) slew (\S+) insertion (\S+) registers} $line -> corner slew insertion]} {
      dict lappend tables $corner [list $slew $insertion]
    }
  }
  close $channel
  foreach corner {slow fast} {
    if {![dict exists $tables $corner] || [llength [dict get $tables $corner]] < 2} { error "clock: no $corner rows in $file" }
    dict set tables $corner [lsort -real -index 0 [dict get $tables $corner]]
  }
  return $tables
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

# the layout tool's own settings at the top, kept in the database from here on
if {[info exists ::env(PNR_LEVEL_SETTINGS)]} { source $::env(PNR_LEVEL_SETTINGS) }

set insertion_table [slice_insertion_table $block_slice_clock_table]
set insertion_text "slice insertion from $block_slice_clock_table"
foreach corner {slow fast} {
  append insertion_text [format "; %s corner " $corner] \
    [join [lmap row [dict get $insertion_table $corner] { format "%.1f ps at %s ps" [lindex $row 1] [lindex $row 0] }] {, }]
}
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
foreach name [concat $block_split_clock_gates $block_entry_clock_gates] { split_clock_gate $name $block_split_gate_size }
detailed_placement

# the top's own tree
clock_tree_synthesis -buf_list $block_clock_buffers -root_buf $block_clock_root_buffer \
  -sink_clustering_enable -balance_levels {*}$::env(PNR_CTS_OPTIONS)

# The builder puts a root buffer of its own on the clock port's net, in front
# of the entry buffer that already stands at the pin. That buffer goes again,
# which takes about 20 ps off every clock path at the slow corner.
set port_net [[$block findBTerm $block_clock_port] getNet]
if {[llength [$port_net getITerms]] == 1} {
  set extra [[lindex [$port_net getITerms] 0] getInst]
  if {[string match clkbuf_* [$extra getName]] && [string match BUF* [[$extra getMaster] getName]]} {
    set extra_net [[$extra findITerm Y] getNet]
    set moved [lmap iterm [$extra_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    [$extra findITerm A] disconnect
    foreach iterm $moved {
      set held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $port_net
      [$iterm getInst] setDoNotTouch $held
    }
    odb::dbInst_destroy $extra
    odb::dbNet_destroy $extra_net
    puts "clock: [llength $moved] loads of the port's root buffer moved back onto [$port_net getName]"
  }
}

# Every input of the test clock mux came over a long wire: at the slow
# corner 45 and 73 ps of slew at the clocks' A1 and B1, 49 and 274 ps at
# the selects A2 and B2. Sign-off's timer gives the mux's output the worst
# slew of all its inputs, the constant selects too, where the flow's takes
# the timed input's own, so the functional clock came 2.7 ps later in
# sign-off (run record hold-correlation-1), and 3.4 ps with only the clocks
# buffered (run record hold-margin-1). A buffer beside the mux on each input
# makes every slew small and alike, and both are held.
foreach pin $block_test_mux_buffered_pins {
  set iterm [$root_driver findITerm $pin]
  if {$iterm eq "NULL"} { error "clock: the root driver [$root_driver getName] has no pin $pin" }
  set name [string tolower $pin]
  set held [$root_driver isDoNotTouch]
  $root_driver setDoNotTouch 0
  set far_net [$iterm getNet]
  $iterm disconnect
  set near_net [odb::dbNet_create $block test_mux_$name]
  $near_net setSigType [$far_net getSigType]
  set buffer [add_buffer test_mux_buffer_$name $block_test_mux_input_buffer $far_net $near_net $root_x $root_y]
  $iterm connect $near_net
  $root_driver setDoNotTouch $held
  # Repair took the selects' buffers out or moved the pin to its own buffer.
  $buffer setDoNotTouch 1
  $near_net setDoNotTouch 1
}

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

# Fragment entry registers. Their inputs have a least delay of 0 from the
# registers' mean arrival, and the hold check takes that reference early and
# the entry register late, so an entry register at the mean still needs about
# 45 ps of padding at the fast corner (run record rop_cluster: clock
# insertion, entry registers and repair buffers). The gates stay beside their
# registers, behind the test clock mux, and each copy drives its registers
# without a buffer of its own, so that they are clocked ahead of the mean,
# within the port window of the clocks check (5% of the period).
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_buffers_below {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst {*}[clock_buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}

proc entry_gate_copies {names} {
  set block [ord::get_db_block]
  set gates {}
  foreach name $names {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} { error "clock: no clock gate $name" }
    lappend gates $gate
    set base [regsub -all {[][\\]} $name _]
    foreach inst [$block getInsts] {
      if {[string match ${base}_copy_* [$inst getName]]} { lappend gates $inst }
    }
  }
  return $gates
}

# mean arrival of a gate's registers at one corner, in ps
proc gate_arrival {gate corner {sample 0}} {
  set total 0.0
  set count 0
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  if {$sample && [llength $sinks] > $sample} {
    set step [expr {double([llength $sinks]) / $sample}]
    set sinks [lmap k [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} 0 [expr {$sample - 1}]] { lindex $sinks [expr {int($k * $step)}] }]
  }
  foreach iterm $sinks {
    set total [expr {$total + [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

set entry_gates [entry_gate_copies $block_entry_clock_gates]
set removed 0
foreach gate $entry_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set buffers [clock_buffers_below $gated]
  if {![llength $buffers]} continue
  set sinks [clock_sinks $gated]
  set below [lmap buffer $buffers { [$buffer findITerm Y] getNet }]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
    incr removed
  }
  foreach net $below { odb::dbNet_destroy $net }
}
puts "clock: [llength $entry_gates] fragment entry gates drive their registers directly, $removed tree buffers removed"

# Each copy takes its clock from a tree net, with the gate cell, that put its
# registers earliest at both corners while neither corner passes the limit.
# Only nets that the spine's tree reaches through buffers are taken, so that
# no copy hangs below another gate and every one stays behind the test clock
# mux. One level of the tree moves a copy about 30 ps, past the limit, and
# the gate's size and threshold voltage take back part of that: into its 32
# registers an ICGx5 in SLVT is about 50 ps faster than an ICGx2 in RVT at
# the slow corner. A net is within reach where any cell on it is. Copies
# crowding onto one net slow it for all, so a net takes only a few. The
# copies are then kept from later sizing.
proc ungated_tree_nets {root} {
  set nets {}
  set queue [list [[$root findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc entry_leads {gate references {sample 0}} {
  lmap corner {slow fast} reference $references { expr {$reference - [gate_arrival $gate $corner $sample]} }
}

# copies are scored by their lesser lead, and one past the limit scores nothing
proc entry_score {leads limit} {
  if {[tcl::mathfunc::max {*}$leads] > $limit} { return -1e9 }
  return [tcl::mathfunc::min {*}$leads]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}

proc entry_hang {gate net} {
  set clock_iterm [$gate findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $net
  estimate_parasitics -placement
}

set tree_nets [ungated_tree_nets $tree_root]
set first_nets [lmap gate $entry_gates { [$gate findITerm CLK] getNet }]
set first_masters [lmap gate $entry_gates { [$gate getMaster] getName }]
set taken {}
for {set pass 1} {$pass <= 2} {incr pass} {
  # the entry registers are port registers, so the mean moves with them
  set references [list [top_arrival slow] [top_arrival fast]]
  foreach gate $entry_gates first $first_nets {
    set master [[$gate getMaster] getName]
    set current [[$gate findITerm CLK] getNet]
    if {$current ne $first} { dict incr taken [$current getName] -1 }
    lassign [$gate getLocation] gate_x gate_y
    set leads [entry_leads $gate $references $block_entry_clock_sample]
    set best [list [entry_score $leads $block_entry_clock_limit] $current $master]

    # nets by the lead that their driver's arrival promises, the earliest first
    set here [clock_arrival [[net_driver $first] getName]/Y slow]
    set candidates {}
    foreach net $tree_nets {
      if {$net eq $first} continue
      if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $block_entry_clock_share} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set distance 1e9
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {min($distance, abs($x - $gate_x) + abs($y - $gate_y))}]
      }
      if {$distance / double($units) > $block_entry_clock_reach} continue
      set gain [expr {$here - [clock_arrival [$driver getName]/Y slow]}]
      if {$gain > 0 && $gain <= $block_entry_clock_limit + $block_entry_clock_reclaim} { lappend candidates [list $gain $net] }
    }
    set candidates [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$block_entry_clock_trials - 1}]]

    foreach net [concat [list $first] [lmap candidate $candidates { lindex $candidate 1 }]] {
      entry_hang $gate $net
      foreach trial_master [lsort -unique [concat $block_entry_gate_masters [list $master]]] {
        $gate swapMaster [[ord::get_db] findMaster $trial_master]
        set score [entry_score [entry_leads $gate $references $block_entry_clock_sample] $block_entry_clock_limit]
        if {$score > [lindex $best 0]} { set best [list $score $net $trial_master] }
      }
    }
    lassign $best score net trial_master
    entry_hang $gate $net
    $gate swapMaster [[ord::get_db] findMaster $trial_master]
    if {$net ne $first} { dict incr taken [$net getName] }
  }
  estimate_parasitics -placement
}
foreach gate $entry_gates { $gate setDoNotTouch 1 }
detailed_placement

set moved 0
set resized 0
foreach gate $entry_gates net $first_nets master $first_masters {
  if {[[$gate findITerm CLK] getNet] ne $net} { incr moved }
  if {[[$gate getMaster] getName] ne $master} { incr resized }
}
set references [list [top_arrival slow] [top_arrival fast]]
set slow_leads {}
set fast_leads {}
foreach gate $entry_gates {
  lassign [entry_leads $gate $references] slow fast
  lappend slow_leads $slow
  lappend fast_leads $fast
}
proc lead_range {leads} {
  format "%.1f to %.1f ps (mean %.1f)" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
}
set entry_text [format "fragment entry gates: %d copies, %d on other tree nets, %d resized; registers ahead of the mean %s at the slow corner, %s at the fast corner" \
  [llength $entry_gates] $moved $resized [lead_range $slow_leads] [lead_range $fast_leads]]
puts "clock: $entry_text"

# Balance: the slices' registers see their clock pin's arrival plus their
# own insertion at the pin's slew, the spine's registers the tree's mean.
# Delay cells go in front of the trunk or of the tree, whichever is early,
# until the two are within the balance figure or half a delay cell.
# The pin's slew is the slow corner's at both corners. The fast corner's is
# smaller, and the fast table moves under 1 ps for the difference.
proc slice_arrival {slices pin tables corner} {
  set total 0.0
  foreach inst $slices {
    set name [$inst getName]/$pin
    set slew [get_property [get_pins $name] slew_max]
    set total [expr {$total + [clock_arrival $name $corner] + [slice_insertion [dict get $tables $corner] $slew]}]
  }
  return [expr {$total / [llength $slices]}]
}

# gap, spine and slice arrivals at the slow corner, then the same at the fast one
proc balance_gap {slices pin tables} {
  set result {}
  foreach corner {slow fast} {
    set top [top_arrival $corner]
    set slice [slice_arrival $slices $pin $tables $corner]
    lappend result [expr {$top - $slice}] $top $slice
  }
  return $result
}

# The larger gap of the two corners. Balancing at the slow corner alone left
# the fast one 6.0 ps apart in flat timing (run cluster-route-40).
proc balance_worst {gaps} {
  global block_clock_balance_offset
  lassign $block_clock_balance_offset slow fast
  expr {max(abs([lindex $gaps 0] + $slow), abs([lindex $gaps 3] + $fast))}
}

# One delay cell in front of the early side, with its own net.
proc add_delay {early index} {
  global block_clock_delay_buffer root_x root_y
  set input [[$early findITerm A] getNet]
  # A net may not share its instance's name: the netlist puts both in one
  # namespace, and a reader then leaves the net without parasitics.
  set net [clock_net clock_delayed_$index]
  set cell [add_buffer clock_delay_$index $block_clock_delay_buffer $input $net $root_x $root_y]
  [$early findITerm A] disconnect
  [$early findITerm A] connect $net
  detailed_placement
  return $cell
}

# The last delay cell takes the buffer of the trim list whose worse corner
# comes closest; returns the gaps.
proc trim_delay {cell} {
  global slices block_slice_clock_pin insertion_table block_clock_trim_buffers
  set best [list [balance_worst [balance_gap $slices $block_slice_clock_pin $insertion_table]] [[$cell getMaster] getName]]
  foreach master $block_clock_trim_buffers {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set trial [balance_gap $slices $block_slice_clock_pin $insertion_table]
    puts [format "clock: last delay cell %s, gap %.1f ps slow, %.1f ps fast" $master [lindex $trial 0] [lindex $trial 3]]
    if {[balance_worst $trial] < [lindex $best 0]} { set best [list [balance_worst $trial] $master] }
  }
  $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  detailed_placement
  return [balance_gap $slices $block_slice_clock_pin $insertion_table]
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
  set last_delay [add_delay $early $delays]
  incr delays
  set step [expr {abs($gap - [lindex [balance_gap $slices $block_slice_clock_pin $insertion_table] 0])}]
}

# A delay cell moves the balance by about 30 ps, so the last one takes the
# buffer that leaves the smallest gap at the worse corner. Where no buffer brings the gap within
# the balance figure, one more cell is tried with the faster buffers of the
# list, and kept if it leaves a smaller gap.
if {$delays && [balance_worst [balance_gap $slices $block_slice_clock_pin $insertion_table]] > $block_clock_trim} {
  set gaps [trim_delay $last_delay]
  if {[balance_worst $gaps] > $block_clock_balance && $delays < $block_clock_delay_limit} {
    set before $gaps
    set previous [[$early findITerm A] getNet]
    set extra [add_delay $early $delays]
    set gaps [trim_delay $extra]
    if {[balance_worst $gaps] < [balance_worst $before]} {
      set last_delay $extra
      incr delays
    } else {
      set extra_net [[$extra findITerm Y] getNet]
      [$early findITerm A] disconnect
      [$early findITerm A] connect $previous
      odb::dbInst_destroy $extra
      odb::dbNet_destroy $extra_net
      detailed_placement
    }
  }
}

# The two threshold voltages' buffers scale differently between the corners:
# a BUFx4 in LVT in place of RVT took 8.4 ps off the slow corner's gap and
# only 2.6 ps off the fast one's (run cluster-route-41). So each delay cell in
# turn takes the buffer that leaves the smaller worse gap, twice over.
set delay_cells [lmap index [lsearch -all [lrepeat $delays x] x] { $block findInst clock_delay_$index }]
if {[llength $delay_cells] > 1 && [balance_worst [balance_gap $slices $block_slice_clock_pin $insertion_table]] > $block_clock_trim} {
  for {set sweep 1} {$sweep <= 2} {incr sweep} {
    foreach cell $delay_cells { trim_delay $cell }
  }
}
lassign [balance_gap $slices $block_slice_clock_pin $insertion_table] gap top slice fast_gap fast_top fast_slice
puts [format "clock: spine registers at %.1f ps, slice registers at %.1f ps, gap %.1f ps; fast corner %.1f, %.1f and %.1f ps" \
  $top $slice $gap $fast_top $fast_slice $fast_gap]
set trim [join [lmap index [lsearch -all [lrepeat $delays x] x] { [[$block findInst clock_delay_$index] getMaster] getName }] {, }]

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
puts $channel $entry_text
if {$delays} {
  puts $channel "delay cells: $delays in front of [$early getName]: $trim"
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
puts $channel [format "fast: slice registers, pins and insertion, mean %.1f ps; spine later by %.1f ps" $fast_slice $fast_gap]
close $channel

# Scan insertion as database edits: swap after the floorplan, stitch after a
# first global placement. The kit's scan flop (SDFH) has only an inverting
# output, so every flop of a chain inverts the shifted data.

# Swap each plain flop for its scan twin. Scan inputs wait on the flop's own
# output until the chains are stitched, and every scan enable joins one net.
# A flop that the floorplan put in a placement group stays in it.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [kit_scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "scan_swap: no master $twin" }

    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    if {$group ne "NULL"} { $group addInst $scan }
    dict for {term net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
    }
    if {[dict get $nets QN] eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_qn]
      [$scan findITerm QN] connect $net
      dict set nets QN $net
    }
    [$scan findITerm SI] connect [dict get $nets QN]
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped for scan flops"
  return $swapped
}

# Cut the scan flops into chains of equal length by place and join them.
# Chain k takes the k-th strip of the core from the left; inside a strip it
# runs down the left half and back up the right half, so that it starts and
# ends at the port edge, the top one unless port_edge says bottom. Returns
# the chain lengths.
proc scan_stitch {chains in_port out_port buffer_cell {avoid_last ""} {record ""} {port_edge top}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $flops]
  if {$count < $chains} { error "scan_stitch: $count scan flops for $chains chains" }

  set flops [lsort -integer -index 1 $flops]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set away [expr {$port_edge eq "bottom" ? "-increasing" : "-decreasing"}]
    set back [expr {$port_edge eq "bottom" ? "-decreasing" : "-increasing"}]
    set down [lsort -integer $away -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer $back -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $down $up] { lindex $entry 0 }]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then leave the slice unsynchronized.
    if {$avoid_last ne ""} {
      set index [expr {[llength $order] - 1}]
      while {$index > 0 && [string match $avoid_last [[lindex $order $index] getName]]} { incr index -1 }
      if {$index < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
      }
    }

    set port_in [$block findBTerm "$in_port\[$k\]"]
    set port_out [$block findBTerm "$out_port\[$k\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} { error "scan_stitch: no port $in_port\[$k\] or $out_port\[$k\]" }

    set previous [$port_in getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_drive_port $port_out $previous $buffer_cell "scan_out_buffer_$k"
    lappend lengths [llength $order]

    if {$record ne ""} {
      puts $record "chain $k [llength $order] $in_port\[$k\] $out_port\[$k\] inversions [llength $order]"
      foreach inst $order { puts $record "  [$inst getName]" }
    }
  }
  return $lengths
}

# Drive an output port from a net through a new buffer. What drove the port
# before (a tie cell in the RTL's stand-in) is removed.
proc scan_drive_port {port net buffer_cell name} {
  set block [ord::get_db_block]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set still_used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set still_used 1 }
      }
      if {!$still_used} { odb::dbInst_destroy $driver }
    }
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

# Order each chain by clock leaf once the tree is built. A chain keeps its
# flops, so the balance of the chains stays, and runs through one leaf's
# flops before it moves to the next leaf, nearest first. Two flops on one
# leaf share their clock up to the leaf buffer, so a shift between them needs
# no hold padding, where one between leaves takes the skew between them.
# Repair may have put buffers or inverters on a chain; the chain is traced
# through them, and they stay only where they drive other loads. Returns the
# number of hops between leaves.
proc scan_order_by_clock {chains in_port out_port {avoid_last ""} {record ""}} {
  set block [ord::get_db_block]
  set hops 0
  for {set k 0} {$k < $chains} {incr k} {
    set port_in [$block findBTerm "$in_port\[$k\]"]
    set port_out [$block findBTerm "$out_port\[$k\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} { error "scan_order_by_clock: no port $in_port\[$k\] or $out_port\[$k\]" }

    # The chain as stitched, traced back from its scan output. Repair may
    # have hung functional loads on a buffer between the last flop and the
    # port, so the new last flop takes over only the part of that path that
    # leads to the port alone.
    set flops {}
    set buffers {}
    set tail ""
    set alone ""
    set to_port 1
    set net [$port_out getNet]
    while {[lsearch -exact [lmap port [$net getBTerms] { $port getName }] [$port_in getName]] < 0} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
      if {$driver eq ""} { error "scan_order_by_clock: chain $k stops at net [$net getName]" }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {[string match SDFH* $master]} {
        if {![llength $flops]} { set tail $alone }
        set flops [linsert $flops 0 $inst]
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend buffers $inst
        if {$to_port && $loads == 1 && ![llength $flops]} {
          set alone [$inst findITerm A]
        } else {
          set to_port 0
        }
        set net [[$inst findITerm A] getNet]
      } else {
        error "scan_order_by_clock: chain $k passes [$inst getName] ($master)"
      }
      if {[llength $flops] > 100000} { error "scan_order_by_clock: chain $k does not end" }
    }
    if {![llength $flops]} { error "scan_order_by_clock: chain $k has no flops" }
    if {$tail eq ""} { error "scan_order_by_clock: no buffer of chain $k leads to its scan output alone" }
    set head [[[lindex $flops 0] findITerm SI] getNet]

    # flops by leaf, and the leaves in the order of a walk from the scan input
    set leaves {}
    foreach inst $flops {
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set centers {}
    dict for {leaf members} $leaves {
      set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double([llength $members])}]
      lappend centers [list $leaf $x $y]
    }
    set box [$port_in getBBox]
    set at [list [$box xCenter] [$box yCenter]]
    set order {}
    while {[llength $centers]} {
      set nearest [scan_nearest $centers $at]
      set leaf [lindex $centers $nearest 0]
      set centers [lreplace $centers $nearest $nearest]
      set members [dict get $leaves $leaf]
      while {[llength $members]} {
        set nearest [scan_nearest $members $at]
        lassign [lindex $members $nearest] inst x y
        set members [lreplace $members $nearest $nearest]
        lappend order $inst
        set at [list $x $y]
      }
    }
    incr hops [expr {[dict size $leaves] - 1}]

    # A chain must not end on a synchronizer's first stage.
    if {$avoid_last ne ""} {
      set index [expr {[llength $order] - 1}]
      while {$index > 0 && [string match $avoid_last [[lindex $order $index] getName]]} { incr index -1 }
      if {$index < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
      }
    }

    # stitched again, from the chain's first scan input net to the cell that
    # led on toward the scan output
    set previous $head
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous

    # buffers of the old chain that drive nothing now
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      if {[llength [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }

    if {$record ne ""} {
      puts $record "chain $k [llength $order] $in_port\[$k\] $out_port\[$k\] inversions [llength $order]"
      foreach inst $order { puts $record "  [$inst getName]" }
    }
  }
  return $hops
}

# index of the entry {name x y ...} nearest to the point {x y}
proc scan_nearest {entries at} {
  lassign $at x y
  set best 0
  set distance Inf
  set index 0
  foreach entry $entries {
    set d [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  return $best
}

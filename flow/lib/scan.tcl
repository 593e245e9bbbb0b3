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

# rop_slice clock tree
#
# The root gate stands at the clock entry. The memories' clock pins come off
# their nets while the tree is built, since the builder would give them a tree
# of their own that arrives far from the registers', and are then hung on the
# register tree that they came from.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# memory clock pins, with the nets they were on
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $block_macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend memory_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock: [llength $memory_clocks] memory clock pins set aside"

clock_tree_synthesis -buf_list $block_clock_buffers -root_buf $block_clock_root_buffer \
  -sink_clustering_enable -balance_levels {*}$::env(PNR_CTS_OPTIONS)

# Leaf nets of the tree below a net: nets that reach register clock pins,
# followed through the tree's buffers and inverters.
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } else {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $current }
  }
  return $leaves
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# Each memory gets a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf buffer, so that it sits at the same depth
# as the registers of that leaf and its 25 fF pins load no register leaf.
set by_memory {}
foreach entry $memory_clocks {
  lassign $entry iterm net
  dict lappend by_memory [[$iterm getInst] getName] $entry
}
set buffer_master [[ord::get_db] findMaster $block_macro_clock_buffer]
set index 0
dict for {name entries} $by_memory {
  lassign [lindex $entries 0] iterm net
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} { error "clock: no place for the clock pin of $name" }

  set feed $net
  set best_distance ""
  foreach leaf [tree_leaves $net] {
    set center [net_driver_center $leaf]
    if {$center eq ""} continue
    set distance [expr {abs([lindex $center 0] - $pin_x) + abs([lindex $center 1] - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set feed $leaf
      foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal]} { set feed [[[$driver getInst] getFirstInput] getNet] }
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  incr index
  set output [odb::dbNet_create $block [$buffer getName]_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$pin_x < [[$inst getBBox] xCenter] ? $pin_x - [um 2.0] : $pin_x + [um 1.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  foreach entry $entries { [lindex $entry 0] connect $output }
  puts [format "clock: %s on %s from %s" $name [$buffer getName] [$feed getName]]
}

# The chains were stitched by place before the tree, and shifts between
# leaves took 3,566 hold delay cells (release 1.0), so each chain now runs
# through the flops of one leaf after another, as at the top.
set record [open $flow_reports/scan_chains.txt w]
set hops [scan_order_by_clock $block_scan_chains $block_scan_in $block_scan_out $block_sync_first_stage $record]
close $record
puts "clock: scan chains ordered by clock leaf, $hops hops between leaves"

# rop_slice clock tree
#
# The root gate moves from the clock entry to the centre of the registers, so
# that the gated tree starts there. The memories' clock pins come off their
# nets while the tree is built, since the builder would give them a tree of
# their own that arrives far from the registers', and are then hung on the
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

# Root gate at the centre of the registers. From the clock entry on the top
# edge its tree spent its first levels on reaching the registers 45 um below,
# all of them switching whenever the slice works; the entry now has one wire
# to the gate. The gate is the one on the clock port that drives the most pins.
set clock_net [[$block findBTerm $block_clock_port] getNet]
set root_gate ""
set root_fanout 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$fanout > $root_fanout} {
    set root_gate $inst
    set root_fanout $fanout
  }
}
if {$root_gate eq ""} { error "clock: no clock gate on $block_clock_port" }

set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + [$box xCenter]}]
  set sum_y [expr {$sum_y + [$box yCenter]}]
  incr registers
}
$root_gate setPlacementStatus PLACED
$root_gate setLocation [expr {round($sum_x / $registers)}] [expr {round($sum_y / $registers)}]
detailed_placement
puts [format "clock: root gate %s at %.1f %.1f um, the centre of %d registers and clock gates" [$root_gate getName] \
  [expr {$sum_x / $registers / $units}] [expr {$sum_y / $registers / $units}] $registers]

# leaf clusters of up to 32 registers within 40 um, buffers from BUFx8 up
clock_tree_synthesis -buf_list $block_clock_buffers -root_buf $block_clock_root_buffer \
  -sink_clustering_enable -balance_levels -sink_clustering_size $block_clock_cluster_size \
  -sink_clustering_max_diameter $block_clock_cluster_diameter {*}$::env(PNR_CTS_OPTIONS)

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

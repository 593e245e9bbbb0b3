# Spare-cell islands for metal-only changes, placed where the logic lives

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_master {cell} {
  global block_spare_flavor
  set name ${cell}_ASAP7_75t_$block_spare_flavor
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  foreach pattern [kit_dont_use layout] {
    if {[string match $pattern $name]} { error "spares: $name is barred from layout ($pattern)" }
  }
  return $master
}

# rows by their lower edge, and the site grid
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}
if {!$row_height} { error "spares: the level has no rows" }

# Island kinds, each cell to the narrowest row so far. The kit has no 2:1
# mux cell, so an AO22 with an inverter on its select serves as one.
set tie_high [spare_master TIEHIx1]
set tie_low  [spare_master TIELOx1]
dict for {kind recipe} $block_spare_kinds {
  set cells {}
  foreach {cell count} $recipe {
    for {set i 0} {$i < $count} {incr i} { lappend cells [spare_master $cell] }
  }
  set widths [lrepeat $block_spare_rows 0]
  set layout [lrepeat $block_spare_rows {}]
  foreach master [concat $tie_high $tie_low $cells] {
    set row 0
    for {set r 1} {$r < $block_spare_rows} {incr r} {
      if {[lindex $widths $r] < [lindex $widths $row]} { set row $r }
    }
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
    lset layout $row end+1 $master
  }
  dict set kind_layout $kind $layout
  dict set kind_width $kind [tcl::mathfunc::max {*}$widths]
}
set slot_width [tcl::mathfunc::max {*}[dict values $kind_width]]
set slot_height [expr {$block_spare_rows * $row_height}]

# Keep-outs: fixed and firm cells, macros with their halos, placement
# blockages of every kind, and the regions, whose fences are kept for the
# cells that were put there. Port buffers crowd the core's edge, so islands
# stay 2 um inside it.
set halo [um $block_macro_halo]
set edge [um 2.0]
set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# keep-outs by bins of 10 um
set bin [um 10.0]
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} { lappend keepout_bins($bx,$by) $box }
  }
}
proc clear_of_keepouts {x0 y0 x1 y1} {
  global bin keepout_bins
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists keepout_bins($bx,$by)]} continue
      foreach box $keepout_bins($bx,$by) {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 0 }
      }
    }
  }
  return 1
}

# island grid: slots of the widest island, a site apart, on every stack of rows
set slot_step [expr {$slot_width + $site_width}]
set slots {}
foreach y [lsort -integer [dict keys $rows_at]] {
  if {$y < [$core yMin] + $edge || $y + $slot_height > [$core yMax] - $edge} continue
  foreach row [dict get $rows_at $y] {
    lassign $row low high
    # span of the rows above
    for {set r 1} {$r < $block_spare_rows} {incr r} {
      set above [expr {$y + $r * $row_height}]
      if {![dict exists $rows_at $above]} { set high $low ; break }
      set covered 0
      foreach other [dict get $rows_at $above] {
        lassign $other other_low other_high
        if {$other_low < $high && $other_high > $low} {
          set low [expr {max($low, $other_low)}]
          set high [expr {min($high, $other_high)}]
          set covered 1
        }
      }
      if {!$covered} { set high $low ; break }
    }
    set first [expr {max($low, [$core xMin] + $edge)}]
    set first [expr {$low + (($first - $low + $site_width - 1) / $site_width) * $site_width}]
    set last [expr {min($high, [$core xMax] - $edge) - $slot_width}]
    for {set x $first} {$x <= $last} {incr x $slot_step} {
      if {[clear_of_keepouts $x $y [expr {$x + $slot_width}] [expr {$y + $slot_height}]]} {
        lappend slots [list $x $y]
      }
    }
  }
}
if {![llength $slots]} { error "spares: no free slot for an island" }
puts "spares: [llength $slots] free slots of [format %.3f [expr {double($slot_width) / $units}]] x [format %.3f [expr {double($slot_height) / $units}]] um"

# nearest free slot to a target, clear of the islands taken
set taken {}
proc take_slot {target_x target_y} {
  global slots taken slot_width slot_height slot_step
  set best ""
  foreach slot $slots {
    lassign $slot x y
    set distance [expr {hypot($x + $slot_width / 2 - $target_x, $y + $slot_height / 2 - $target_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set clear 1
    foreach island $taken {
      lassign $island a b
      if {abs($a - $x) < $slot_step + $slot_width && abs($b - $y) < 2 * $slot_height} { set clear 0 ; break }
    }
    if {$clear} { lassign [list $slot $distance] best best_distance }
  }
  if {$best eq ""} { error "spares: no free slot left" }
  lappend taken $best
  return $best
}

# k targets over points by k-means, from quantiles along the longer axis
proc spread {points k} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set count [llength $sorted]
  set centers {}
  for {set i 0} {$i < $k} {incr i} { lappend centers [lindex $sorted [expr {int(($i + 0.5) * $count / $k)}]] }
  for {set pass 0} {$pass < 12} {incr pass} {
    set sums [lrepeat $k {0 0 0}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set best ""
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centers $i] cx cy
        set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$best eq "" || $d < $best} { lassign [list $i $d] nearest best }
      }
      lassign [lindex $sums $nearest] sx sy n
      lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n} { lset centers $i [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]] }
    }
  }
  return $centers
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units: the first part of a cell's name is its unit. Synthesis leaves most
# logic with a plain number, which takes the unit of the nearest named cell
# over signal nets; nets of more than 32 pins (resets, enables, buses to every
# lane) are not followed.
proc label_units {} {
  global unit_of
  set frontier {}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[regexp {^([^.]+)\.} [string map {\\ ""} [$inst getName]] -> unit]} {
      set unit_of($inst) $unit
      lappend frontier $inst
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists seen($net)] || [$net getSigType] ne "SIGNAL"} continue
        set seen($net) 1
        set pins [$net getITerms]
        if {[llength $pins] > 32} continue
        foreach pin $pins {
          set other [$pin getInst]
          if {[info exists unit_of($other)] || [[$other getMaster] getType] ne "CORE"} continue
          set unit_of($other) $unit_of($inst)
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  puts "spares: [array size unit_of] of $cells cells by unit"
}

proc unit_points {unit} {
  global unit_of
  set points {}
  foreach {inst name} [array get unit_of] {
    if {$name eq $unit} { lappend points [center_of $inst] }
  }
  return $points
}

# pin edge: the side of a macro nearest its signal pins, and their span
proc pin_edge {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set sides [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  set xlow [tcl::mathfunc::min {*}$xs]
  set xhigh [tcl::mathfunc::max {*}$xs]
  set ylow [tcl::mathfunc::min {*}$ys]
  set yhigh [tcl::mathfunc::max {*}$ys]
  switch $side {
    west  { return [list west [$box xMin] $ylow [$box xMin] $yhigh] }
    east  { return [list east [$box xMax] $ylow [$box xMax] $yhigh] }
    south { return [list south $xlow [$box yMin] $xhigh [$box yMin]] }
    north { return [list north $xlow [$box yMax] $xhigh [$box yMax]] }
  }
}

# low bits of each counter, by index in the flattened register
proc counter_bits {} {
  global block_spare_counters
  lassign $block_spare_counters prefix count width low
  set bits {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^([^\[]+)\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> base index]} continue
    if {$base ne $prefix || ![[$inst getMaster] isSequential] || $index % $width >= $low} continue
    dict lappend bits [expr {$index / $width}] [center_of $inst]
  }
  for {set c 0} {$c < $count} {incr c} {
    if {![dict exists $bits $c] || [llength [dict get $bits $c]] != $low} {
      error "spares: counter $c of $prefix lacks some of its $low low bits"
    }
  }
  return $bits
}

# targets by region, in the settings' order
set targets {}
foreach {region setting} $block_spare_islands {
  lassign $setting count kind
  if {![dict exists $kind_layout $kind]} { error "spares: no island kind $kind" }
  switch $region {
    counters {
      # a target a counter, the nearest two merged down to the count
      set groups {}
      dict for {counter points} [counter_bits] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
        lappend groups [list $counter $x $y 1]
      }
      while {[llength $groups] > $count} {
        set best ""
        for {set i 0} {$i < [llength $groups]} {incr i} {
          for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
            lassign [lindex $groups $i] - xi yi
            lassign [lindex $groups $j] - xj yj
            set d [expr {hypot($xi - $xj, $yi - $yj)}]
            if {$best eq "" || $d < $best} { lassign [list $d $i $j] best first second }
          }
        }
        lassign [lindex $groups $first] ci xi yi ni
        lassign [lindex $groups $second] cj xj yj nj
        set merged [list [concat $ci $cj] [expr {($xi * $ni + $xj * $nj) / ($ni + $nj)}] \
          [expr {($yi * $ni + $yj * $nj) / ($ni + $nj)}] [expr {$ni + $nj}]]
        set groups [lreplace $groups $second $second]
        lset groups $first $merged
      }
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $groups [expr {$i % [llength $groups]}]] served x y
        lappend targets [list counters [join $served ,] $kind [list $x $y]]
      }
    }
    memories {
      # middle of each pin edge
      set macros {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
      }
      set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]
      for {set i 0} {$i < $count} {incr i} {
        set inst [lindex $macros [expr {$i % [llength $macros]}]]
        lassign [pin_edge $inst] side x0 y0 x1 y1
        lappend targets [list memory [$inst getName] $kind [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
      }
    }
    spine {
      # band between the macros below the core's middle and those above
      set middle [expr {([$core yMin] + [$core yMax]) / 2}]
      set low [$core yMin]
      set high [$core yMax]
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $middle} { set low [expr {max($low, [$box yMax])}] }
        if {[$box yMin] >= $middle} { set high [expr {min($high, [$box yMin])}] }
      }
      set points {}
      foreach slot $slots {
        lassign $slot x y
        if {$y >= $low && $y + $slot_height <= $high} { lappend points [list [expr {$x + $slot_width / 2}] [expr {$y + $slot_height / 2}]] }
      }
      foreach center [spread $points $count] { lappend targets [list spine - $kind $center] }
    }
    units {
      # shares by cell count, largest remainders first
      if {![array exists unit_of]} { label_units }
      set sizes {}
      set remainders {}
      foreach {inst unit} [array get unit_of] { dict incr sizes $unit }
      set total [tcl::mathop::+ {*}[dict values $sizes]]
      set shares {}
      set given 0
      foreach unit [lsort [dict keys $sizes]] {
        set exact [expr {double($count) * [dict get $sizes $unit] / $total}]
        dict set shares $unit [expr {int($exact)}]
        lappend remainders [list $unit [expr {$exact - int($exact)}]]
        incr given [expr {int($exact)}]
      }
      foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$count - $given - 1}]] {
        dict incr shares [lindex $entry 0]
      }
      dict for {unit share} $shares {
        if {!$share} continue
        puts "spares: $unit, [dict get $sizes $unit] cells, $share islands"
        foreach center [spread [unit_points $unit] $share] { lappend targets [list unit $unit $kind $center] }
      }
    }
    default {
      # A unit named in the settings gets its islands among its own named
      # cells, its registers mostly, since the logic that the nets lend it
      # can reach far at the top.
      set points {}
      foreach inst [$block getInsts] {
        if {[string first $region. [string map {\\ ""} [$inst getName]]] == 0} { lappend points [center_of $inst] }
      }
      if {![llength $points]} { error "spares: no cells of unit $region" }
      foreach center [spread $points $count] { lappend targets [list unit $region $kind $center] }
    }
  }
}

# Islands. Inputs are tied so that each gate's series stack is off: high on
# the NOR2 and OA21, low on the rest. LOCKED is DEF's FIXED, which no later
# step moves, and dont_touch keeps repair from resizing, buffering or
# removing the cells and their tie nets.
set tied_high {NOR2* OA21*}
set record [open $flow_reports/spares.txt w]
set island 0
set islands {}
foreach target $targets {
  lassign $target region detail kind point
  set slot [take_slot {*}$point]
  lassign $slot x0 y0
  set high [odb::dbNet_create $block spare_${island}_hi]
  set low [odb::dbNet_create $block spare_${island}_lo]
  set index 0
  set count 0
  for {set r 0} {$r < $block_spare_rows} {incr r} {
    set row [lindex [dict get $kind_layout $kind] $r]
    set y [expr {$y0 + $r * $row_height}]
    set orient ""
    foreach span [dict get $rows_at $y] {
      lassign $span row_low row_high row_orient
      if {$row_low <= $x0 && $row_high >= $x0 + $slot_width} { set orient $row_orient }
    }
    set x $x0
    foreach master $row {
      if {$master eq $tie_high} {
        set name spare_${island}_tie_hi
      } elseif {$master eq $tie_low} {
        set name spare_${island}_tie_lo
      } else {
        set name spare_${island}_$index
        incr index
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$master eq $tie_high && [$iterm isOutputSignal]} { $iterm connect $high }
        if {$master eq $tie_low && [$iterm isOutputSignal]} { $iterm connect $low }
        if {[$iterm isInputSignal]} {
          set net $low
          foreach pattern $tied_high { if {[string match $pattern [$master getName]]} { set net $high } }
          $iterm connect $net
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      set x [expr {$x + [$master getWidth]}]
      incr count
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  set box [list $x0 $y0 [expr {$x0 + $slot_width}] [expr {$y0 + $slot_height}]]
  puts $record [format "island\t%d\t%s\t%s\t%s\t%d\t%s" $island $region $detail $kind $count \
    [join [lmap value $box { format %.3f [expr {double($value) / $units}] }] " "]]
  lappend islands [list $island $region $detail $box]
  dict incr placed $region $count
  incr island
}
global_connect

# each counter's nearest island, by the wire from its farthest low bit
if {[dict exists $placed counters]} {
  dict for {counter points} [counter_bits] {
    set best ""
    foreach entry $islands {
      lassign $entry number region detail box
      if {$region ne "counters"} continue
      lassign $box x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      set far 0
      foreach point $points {
        lassign $point x y
        set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$best eq "" || $far < $best} { lassign [list $far $number] best nearest }
    }
    set distance [expr {double($best) / $units}]
    puts [format "spares: counter %d, low bits %.1f um from island %d" $counter $distance $nearest]
    puts $record [format "counter\t%d\t%d\t%.2f" $counter $nearest $distance]
  }
}
close $record
dict for {region cells} $placed { puts "spares: $region, $cells cells" }
puts "spares: $island islands, [tcl::mathop::+ {*}[dict values $placed]] cells, fixed and dont_touch"

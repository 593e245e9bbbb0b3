# Holds a placed level to its floorplan, scan and spare-cell targets.
# Environment: LEVEL (rop_slice or rop_cluster), DB (placed database),
# FLOORPLAN_UTIL (the floorplan stage's utilization in percent), SPARE_FINAL
# (the final database's spares, from scripts/spare_list.tcl) and, to judge
# another one, SPARE_RECORD (the placement's record of the islands).

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::units}] }

set failures 0
proc judge {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# port side of a placed pin, by the die edge nearest to it
proc port_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set boxes [$bterm getBPins]
  if {[llength $boxes] == 0} { return none }
  set box [lindex [[lindex $boxes 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
    south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set side none
  set best 1e9
  dict for {name value} $distance {
    if {$value < $best} { set best $value ; set side $name }
  }
  if {$best > 1.0} { return inside }
  return $side
}

proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

# scan chains, traced back in the netlist from each scan output port, since
# every net has one driver while a flop's output also feeds logic
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# An output gate passes the chain on its A input while its B input comes
# from the scan enable port through buffers and inverters.
proc enable_gated {inst} {
  set net [[$inst findITerm B] getNet]
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [expr {[$port getName] eq $::block_scan_enable}] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc trace_chain {out_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $out_name]
  if {$bterm eq "NULL"} { return -1 }
  set net [$bterm getNet]
  set flops 0
  set ::chain_blocks {}
  set ::chain_latches 0
  for {set steps 0} {$net ne "NULL" && $steps < 100000} {incr steps} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [list $flops [$port getName]] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts "  chain from $out_name stops after $flops flops at net [$net getName]"
      return -1
    }
    set inst [$driver getInst]
    set ::on_chain([$inst getName]) 1
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      # a hardened block's own chain: back through its scan input of the same index
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} { return -1 }
      set ::chain_blocks [linsert $::chain_blocks 0 [$inst getName]]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      continue
    }
    set input "NULL"
    if {[$inst findITerm SI] ne "NULL"} {
      incr flops
      set input [$inst findITerm SI]
    } elseif {[regexp {^AND2} [$master getName]] && [enable_gated $inst]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^(BUF|INV|HB|DLL|DHL)} [$master getName]]} {
      if {[regexp {^(DLL|DHL)} [$master getName]]} { incr ::chain_latches }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { set input $iterm }
      }
    }
    if {$input eq "NULL"} {
      puts "  chain from $out_name reaches [$inst getName] ([$master getName]) after $flops flops"
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

proc check_chains {prefix count} {
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    set out [string map {scan_in scan_out} "$prefix\[$index\]"]
    set result [trace_chain $out]
    if {$result == -1} {
      judge 0 chains "$out is not reached from a scan input"
      continue
    }
    lassign $result length start
    judge [expr {$start eq "$prefix\[$index\]" && $length > 0}] chains "$out comes from $start through $length flops"
    lappend lengths $length
  }
  if {[llength $lengths] == $count && $count > 0} {
    set low [tcl::mathfunc::min {*}$lengths]
    set high [tcl::mathfunc::max {*}$lengths]
    set spread [expr {$high > 0 ? 100.0 * ($high - $low) / $high : 100.0}]
    judge [expr {$spread <= 2.0 && $low > 0}] chain_balance [format "%s: %d chains of %d to %d flops, spread %.2f%%" $prefix $count $low $high $spread]
  }
}

# top routing layer of the level's settings
proc check_layers {expected} {
  global block_signal_layers
  set top [lindex [split $block_signal_layers -] end]
  judge [expr {$top eq $expected}] routing_layers "signal layers $block_signal_layers, top $top, expected $expected"
}

# utilization of the floorplan stage
proc check_start_utilization {target} {
  if {![info exists ::env(FLOORPLAN_UTIL)] || ![string is double -strict $::env(FLOORPLAN_UTIL)]} {
    judge 0 utilization "no utilization figure from the floorplan stage"
    return
  }
  set util $::env(FLOORPLAN_UTIL)
  judge [expr {abs($util - $target) <= 1.5}] utilization [format "floorplan %.1f%%, target %.1f%% within 1.5 points" $util $target]
}

if {$::env(LEVEL) eq "rop_slice"} {
  # outline
  set width [um [expr {[$core xMax] - [$core xMin]}]]
  set height [um [expr {[$core yMax] - [$core yMin]}]]
  set aspect [expr {$height / $width}]
  judge [expr {abs($aspect - 1.4) <= 0.028}] outline [format "core %.3f x %.3f um, aspect %.3f" $width $height $aspect]
  check_start_utilization 63.0

  # every signal pin on the spine edge, on M3 or M5
  set wrong {}
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    incr signals
    set side [port_side $bterm]
    if {$side ne "north" || [lsearch {M3 M5} [pin_layer $bterm]] < 0} { lappend wrong "[$bterm getName] ($side)" }
  }
  judge [expr {[llength $wrong] == 0 && $signals > 0}] pin_sides "$signals signal pins, [llength $wrong] off the top edge or off M3/M5 [lrange $wrong 0 4]"

  # memories: eight, pin edges facing the core's middle, with clear halos
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  judge [expr {[llength $macros] == 8}] macros "[llength $macros] memories placed"
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    # the memories' pins are on the left edge of the unmirrored view
    set pins_right [expr {$orient eq "MY" || $orient eq "R180"}]
    set faces_in [expr {$pins_right ? $middle < $center_x + [$core dx] / 4 : $middle > $center_x - [$core dx] / 4}]
    set status [$inst getPlacementStatus]
    judge [expr {$faces_in && ($status eq "FIRM" || $status eq "LOCKED")}] macro_orientation "[$inst getName] $orient $status"
  }
  set halo [expr {int($block_macro_halo * $units) - 1}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
        break
      }
    }
  }
  judge [expr {$intruders == 0}] keepouts "$intruders standard cells inside a memory's $block_macro_halo um halo"

  check_chains scan_in 16
  check_layers M6
} else {
  # slices: two rows of three, the upper row mirrored about X, channels of 10 um at most
  set slices {}
  for {set index 0} {$index < 6} {incr index} {
    set inst [$block findInst "u_slice$index"]
    if {$inst eq "NULL"} {
      judge 0 slices "u_slice$index is missing"
      continue
    }
    lappend slices $inst
  }
  if {[llength $slices] == 6} {
    for {set index 0} {$index < 6} {incr index} {
      set inst [lindex $slices $index]
      set expected [expr {$index < 3 ? "R0" : "MX"}]
      judge [expr {[$inst getOrient] eq $expected}] macro_orientation "u_slice$index [$inst getOrient], expected $expected"
    }
    foreach {west east} {0 1 1 2 3 4 4 5} {
      set a [[lindex $slices $west] getBBox]
      set b [[lindex $slices $east] getBBox]
      set channel [um [expr {[$b xMin] - [$a xMax]}]]
      set aligned [expr {[$a yMin] == [$b yMin]}]
      judge [expr {$channel >= 0 && $channel <= 10.0 && $aligned}] channels [format "u_slice%d to u_slice%d: %.3f um, rows aligned %d" $west $east $channel $aligned]
    }
    set lower [[lindex $slices 0] getBBox]
    set upper [[lindex $slices 3] getBBox]
    judge [expr {[$upper yMin] > [$lower yMax]}] rows "upper row above the lower row, spine [format %.2f [um [expr {[$upper yMin] - [$lower yMax]}]]] um"
  }

  # pin sides by interface
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set side [port_side $bterm]
    switch -glob -- $name {
      frag* - req_* { set expected west }
      res_* { set expected east }
      clk { set expected west }
      default { set expected south }
    }
    if {$side ne $expected} { lappend wrong "$name ($side)" }
  }
  judge [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

  check_chains scan_in 8

  # Chain k of the slices runs through u_slice0 to u_slice5, with a lockup
  # latch at every hop between them; its length is the slices' own.
  set order {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}
  for {set index 0} {$index < 16} {incr index} {
    set result [trace_chain "slice_scan_out\[$index\]"]
    if {$result == -1} {
      judge 0 chains "slice_scan_out\[$index\] is not reached from a scan input"
      continue
    }
    lassign $result length start
    set ok [expr {$start eq "slice_scan_in\[$index\]" && $::chain_blocks eq $order && $::chain_latches >= 5}]
    judge $ok chains "slice_scan_out\[$index\] comes from $start through $::chain_blocks, $::chain_latches lockup latches"
  }
  check_layers M7
}

# Spare-cell islands
# The placement's record names each island's region. The islands must stand
# in those regions as this database has them, and the final database must
# hold the same cells in the same places on the same nets.
source scripts/spare_list.tcl
set island_count 0
foreach {region setting} $block_spare_islands { incr island_count [lindex $setting 0] }
set record_path build/$::env(LEVEL)/reports/spares.txt
if {[info exists ::env(SPARE_RECORD)]} { set record_path $::env(SPARE_RECORD) }
set record {}
if {[file readable $record_path]} {
  set reader [open $record_path r]
  foreach line [split [read $reader] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "island"} { dict set record [lindex $fields 1] [lrange $fields 2 4] }
  }
  close $reader
}
judge [expr {[dict size $record] == $island_count}] spare_record "[dict size $record] islands in $record_path, $island_count set"

# spares of this database by island
set members {}
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_(\d+)_(\d+|tie_hi|tie_lo)$} $name -> island]} {
    dict lappend members $island $inst
  } else {
    lappend stray $name
  }
}
set missing {}
foreach island [lsort -integer [dict keys $record]] {
  if {![dict exists $members $island]} { lappend missing "island $island" }
}
set unknown {}
foreach island [lsort -integer [dict keys $members]] {
  if {![dict exists $record $island]} { lappend unknown "island $island" }
}
set text "[dict size $members] islands placed, $island_count set"
if {[llength $missing]} { append text "; missing: [join $missing {, }]" }
if {[llength $unknown]} { append text "; not in the record: [join $unknown {, }]" }
if {[llength $stray]} { append text "; other spare names: [lrange $stray 0 4]" }
judge [expr {[dict size $members] == $island_count && ![llength $missing] && ![llength $unknown] && ![llength $stray]}] spare_islands $text

# macro halos, placement blockages and regions, as the placement found them
set keepouts {}
set halo [expr {round($block_macro_halo * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list "the halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list "region [$region getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# a unit's area: the middle 96% of its named cells in x and in y
proc unit_area {unit} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $unit. [string map {\\ ""} [$inst getName]]] != 0} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} { return "" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.02 * [llength $xs])}]
  set high [expr {int(0.98 * [llength $xs])}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# distance from a box to the pin edge of a macro: the side nearest the
# middle of its signal pins, over the pins' span along it
proc pin_edge_distance {inst box} {
  set macro [$inst getBBox]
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
  set sides [list west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
    south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $sides] 0] {
    west  { set edge [list [$macro xMin] [tcl::mathfunc::min {*}$ys] [$macro xMin] [tcl::mathfunc::max {*}$ys]] }
    east  { set edge [list [$macro xMax] [tcl::mathfunc::min {*}$ys] [$macro xMax] [tcl::mathfunc::max {*}$ys]] }
    south { set edge [list [tcl::mathfunc::min {*}$xs] [$macro yMin] [tcl::mathfunc::max {*}$xs] [$macro yMin]] }
    north { set edge [list [tcl::mathfunc::min {*}$xs] [$macro yMax] [tcl::mathfunc::max {*}$xs] [$macro yMax]] }
  }
  lassign $edge ex0 ey0 ex1 ey1
  lassign $box x0 y0 x1 y1
  set dx [expr {max(0, max($ex0 - $x1, $x0 - $ex1))}]
  set dy [expr {max(0, max($ey0 - $y1, $y0 - $ey1))}]
  return [expr {hypot($dx, $dy) / $::units}]
}

# wire from a counter's farthest low bit to the middle of a box (um)
proc counter_reach {points box} {
  lassign $box x0 y0 x1 y1
  set far 0
  foreach point $points {
    lassign $point x y
    set far [expr {max($far, abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2))}]
  }
  return [expr {double($far) / $::units}]
}
set counters {}
if {[info exists block_spare_counters]} {
  lassign $block_spare_counters prefix count width low
  foreach inst [$block getInsts] {
    if {![regexp {^([^\[]+)\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> base index]} continue
    if {$base ne $prefix || ![[$inst getMaster] isSequential] || $index % $width >= $low} continue
    set box [$inst getBBox]
    dict lappend counters [expr {$index / $width}] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# the spine: between the macros below the core's middle and those above
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_low [$core yMin]
set spine_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} { set spine_low [expr {max($spine_low, [$box yMax])}] }
  if {[$box yMin] >= $middle} { set spine_high [expr {min($spine_high, [$box yMin])}] }
}

set barred [kit_dont_use layout]
set bad_cells {}
set scattered {}
set bad_nets {}
set chained {}
set misplaced {}
set intruding {}
set boxes {}
dict for {island insts} $members {
  set tag "island $island"

  # kinds, ties, status and masters
  set ties {}
  set problems {}
  set area 0
  set rows {}
  lassign {"" "" "" ""} x0 y0 x1 y1
  foreach inst $insts {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[regexp {_tie_(hi|lo)$} $name -> which]} { dict set ties $which $inst }
    if {[$inst getPlacementStatus] ne "LOCKED" || ![$inst isDoNotTouch]} { lappend problems "$name [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch]" }
    if {[$master isSequential]} { lappend problems "$name is sequential" }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} { lappend problems "$name has a clock pin" }
    }
    foreach pattern $barred {
      if {[string match $pattern [$master getName]]} { lappend problems "$name is a barred [$master getName]" }
    }
    set box [$inst getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
    dict incr rows [$box yMin]
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
    if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
    if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
    if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
  }
  set count [llength $insts]
  if {$count < 10 || $count > 20} { lappend problems "$count cells" }
  foreach which {hi lo} type {CORE_TIEHIGH CORE_TIELOW} {
    if {![dict exists $ties $which] || [[[dict get $ties $which] getMaster] getType] ne $type} { lappend problems "no $type tie_$which" }
  }
  if {[llength $problems]} { lappend bad_cells "$tag: [join [lrange $problems 0 2] {; }]" }

  # together: whole rows of the island's count, packed side by side
  set row_bottoms [lsort -integer [dict keys $rows]]
  set height [[[lindex $insts 0] getMaster] getHeight]
  set stacked [expr {[llength $row_bottoms] == $block_spare_rows && [lindex $row_bottoms end] - [lindex $row_bottoms 0] == ($block_spare_rows - 1) * $height}]
  set packing [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
  if {!$stacked || $packing < 0.8} { lappend scattered [format "%s: %d rows, %.0f%% of its box" $tag [llength $row_bottoms] [expr {100 * $packing}]] }
  set box [list $x0 $y0 $x1 $y1]
  dict set boxes $island $box

  # inputs on the island's ties, outputs open, ties on their own nets only
  set high [$block findNet spare_${island}_hi]
  set low [$block findNet spare_${island}_lo]
  set problems {}
  foreach net [list $high $low] which {hi lo} {
    if {$net eq "NULL"} {
      lappend problems "no net spare_${island}_$which"
      continue
    }
    if {![$net isDoNotTouch]} { lappend problems "[$net getName] not dont_touch" }
    if {[llength [$net getBTerms]]} { lappend problems "[$net getName] reaches a port" }
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $insts [$iterm getInst]] < 0} { lappend problems "[$net getName] reaches [[$iterm getInst] getName]" }
    }
  }
  foreach inst $insts {
    set tie [regexp {_tie_(hi|lo)$} [$inst getName] -> which]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        if {$tie && ($net eq "NULL" || [$net getName] ne "spare_${island}_$which")} { lappend problems "$pin not on spare_${island}_$which" }
        if {!$tie && $net ne "NULL"} { lappend problems "$pin drives [$net getName]" }
      } elseif {$net eq "NULL" || [$net getName] ni [list spare_${island}_hi spare_${island}_lo]} {
        lappend problems "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
    if {[info exists on_chain([$inst getName])]} { lappend chained "$tag: [$inst getName]" }
  }
  if {[llength $problems]} { lappend bad_nets "$tag: [join [lrange $problems 0 2] {; }]" }

  # out of halos, blockages and regions, and in no group
  foreach keepout $keepouts {
    lassign $keepout what a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { lappend intruding "$tag: in $what" }
  }
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} { lappend intruding "$tag: [$inst getName] in group [[$inst getGroup] getName]" }
  }

  # in the region of the record
  if {![dict exists $record $island]} continue
  lassign [dict get $record $island] region detail kind
  switch $region {
    unit {
      set area_box [unit_area $detail]
      lassign $area_box a0 b0 a1 b1
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      if {$area_box eq "" || $cx < $a0 || $cx > $a1 || $cy < $b0 || $cy > $b1} { lappend misplaced "$tag: outside the area of $detail" }
    }
    memory {
      set macro [$block findInst $detail]
      if {$macro eq "NULL"} {
        lappend misplaced "$tag: no memory $detail"
      } elseif {[set distance [pin_edge_distance $macro $box]] > $block_spare_edge_reach} {
        lappend misplaced [format "%s: %.1f um from the pin edge of %s" $tag $distance $detail]
      }
    }
    spine {
      if {$y0 < $spine_low || $y1 > $spine_high} { lappend misplaced "$tag: off the spine" }
    }
    counters {
      foreach counter [split $detail ,] {
        if {![dict exists $counters $counter]} {
          lappend misplaced "$tag: no low bits of counter $counter"
        } elseif {[set distance [counter_reach [dict get $counters $counter] $box]] > $block_spare_counter_reach} {
          lappend misplaced [format "%s: %.1f um from counter %s" $tag $distance $counter]
        }
      }
    }
    default { lappend misplaced "$tag: region $region unknown" }
  }
}
# the first few failures of each kind follow its text
proc judge_list {item text failures} {
  if {[llength $failures]} { append text ": [join [lrange $failures 0 3] {, }]" }
  judge [expr {![llength $failures]}] $item $text
}
set islands [dict size $members]
judge_list spare_cells "$islands islands of 10 to 20 fixed, dont_touch, combinational cells with one TIEHI and one TIELO" $bad_cells
judge_list spare_together "$islands islands in $block_spare_rows adjacent rows each, their cells packed" $scattered
judge_list spare_connections "$islands islands with inputs on their own ties and outputs open" $bad_nets
judge_list spare_scan "no spare cell on a scan chain" $chained
judge_list spare_keepouts "no island in a macro halo, placement blockage, region or group" $intruding
judge_list spare_regions "$islands islands in the regions of their record" $misplaced

# each counter's nearest island of the counters' region
dict for {counter points} $counters {
  set best ""
  dict for {island box} $boxes {
    if {![dict exists $record $island] || [lindex [dict get $record $island] 0] ne "counters"} continue
    set distance [counter_reach $points $box]
    if {$best eq "" || $distance < $best} { lassign [list $distance $island] best nearest }
  }
  if {$best eq ""} {
    judge 0 spare_counter "counter $counter: no island of the counters' region"
  } else {
    judge [expr {$best <= $block_spare_counter_reach}] spare_counter \
      [format "counter %d: low bits %.1f um from island %d, reach %.1f um" $counter $best $nearest $block_spare_counter_reach]
  }
}
if {[info exists block_spare_counters] && [dict size $counters] != [lindex $block_spare_counters 1]} {
  judge 0 spare_counter "[dict size $counters] counters found, [lindex $block_spare_counters 1] set"
}

# the final database against this one, island by island
set final_path ""
if {[info exists ::env(SPARE_FINAL)]} { set final_path $::env(SPARE_FINAL) }
if {$final_path eq "" || ![file readable $final_path]} {
  judge 0 spare_final "no list of the final database's spares ($final_path)"
} else {
  set reader [open $final_path r]
  set final {}
  set source ""
  foreach line [split [read $reader] "\n"] {
    if {[lindex $line 0] eq "source"} { set source [lindex $line 1] ; continue }
    if {$line ne ""} { lappend final $line }
  }
  close $reader
  set placed [spare_lines]
  set differing {}
  foreach island [lsort -integer -unique [concat [lmap line $placed { lindex $line 0 }] [lmap line $final { lindex $line 0 }]]] {
    set here [lsearch -all -inline -index 0 $placed $island]
    set there [lsearch -all -inline -index 0 $final $island]
    set only_here 0
    foreach line $here { if {$line ni $there} { incr only_here } }
    set only_there 0
    foreach line $there { if {$line ni $here} { incr only_there } }
    if {$only_here || $only_there} { lappend differing "island $island: $only_here cells and nets only here, $only_there only in the final database" }
  }
  if {![llength $final]} { lappend differing "no spares in the final database" }
  judge_list spare_final "[llength $placed] spare cells and nets here, [llength $final] in $source" $differing
}

puts "floorplan check: $failures failed"
if {$failures > 0} { exit 1 }
exit 0

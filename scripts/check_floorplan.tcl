# Holds a placed level to its floorplan and scan targets.
# Environment: LEVEL (rop_slice or rop_cluster), DB (placed database),
# FLOORPLAN_UTIL (the floorplan stage's utilization in percent).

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

puts "floorplan check: $failures failed"
if {$failures > 0} { exit 1 }
exit 0

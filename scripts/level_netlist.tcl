# Stitched netlist, scan chains and parasitics of a level, all from one
# database. Environment: LEVEL, DB (placed or routed), OUT (folder), and at
# the top SLICE_CHAINS (the slice's own chain table from this script).

source flow/lib/kit.tcl
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out
read_db $::env(DB)
set block [ord::get_db_block]

# netlist without the cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP|COVER)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v.tmp
file rename -force $out/$level.v.tmp $out/$level.v

# Parasitics for power, extracted where the database is routed. A placed one
# gets none here, and its power runs estimate them from placement. A layout
# that extraction refuses still gives its netlist and chains, and the power
# runs, which need the parasitics, fail on it.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1 ; break }
}
file delete -force $out/$level.spef
if {$routed && [catch {
  extract_parasitics -ext_model_file $kit_rcx
  write_spef $out/$level.spef.tmp
  file rename -force $out/$level.spef.tmp $out/$level.spef
} message]} {
  puts "level_netlist: no parasitics of $level: $message"
}

# A hardened block's chains, as its own run of this script traced them:
# flops and inversions by scan input index.
array set block_flops {}
array set block_inversions {}
if {[info exists ::env(SLICE_CHAINS)]} {
  set reader [open $::env(SLICE_CHAINS) r]
  while {[gets $reader line] >= 0} {
    if {[regexp {^chain scan_out\[(\d+)\] from scan_in\[(\d+)\] flops (\d+) inversions (\d+)} $line -> index from flops inversions]} {
      if {$index != $from} { error "level_netlist: $::env(SLICE_CHAINS) has chain $index from scan_in\[$from\]" }
      set block_flops($index) $flops
      set block_inversions($index) $inversions
    }
  }
  close $reader
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Back from an output port to the input port that starts its chain. Buffers,
# inverters and latches pass the data on without a shift cycle; a scan flop
# takes one and inverts (SDFH has only QN); a hardened block adds its own
# chain of the same index. Elements are returned from scan input to output.
proc trace_chain {port_name} {
  global block_flops block_inversions
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set elements {}
  set flops 0
  set inversions 0
  set latches 0
  set blocks 0
  while {1} {
    if {$net eq "NULL"} { return [list error "$port_name: unconnected net after $flops flops"] }
    set start ""
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { set start [$port getName] }
    }
    if {$start ne ""} break
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [list error "$port_name: net [$net getName] has no driver after $flops flops"] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> index] || ![info exists block_flops($index)]} {
        return [list error "$port_name: reaches [$inst getName]/$pin, which is no traced chain of $cell"]
      }
      lappend elements "block [$inst getName] scan_in\[$index\] flops $block_flops($index)"
      incr flops $block_flops($index)
      incr inversions $block_inversions($index)
      incr blocks
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      continue
    }
    set input "NULL"
    if {[$inst findITerm SI] ne "NULL" && $pin eq "QN"} {
      lappend elements "flop [$inst getName]"
      incr flops
      incr inversions
      set input [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^(CK)?INV} $cell]} {
      incr inversions
      set input [$inst findITerm A]
    } elseif {[regexp {^(DLL|DHL)} $cell]} {
      lappend elements "latch [$inst getName]"
      incr latches
      set input [$inst findITerm D]
    }
    if {$input eq "NULL"} {
      return [list error "$port_name: reaches [$inst getName] ($cell/$pin) after $flops flops"]
    }
    set net [$input getNet]
  }
  return [list ok $start $flops $inversions $latches $blocks [lreverse $elements]]
}

# chain ends: every scan output port of the level
set ends {}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [regexp {^(slice_)?scan_out\[\d+\]$} [$port getName]]} {
    lappend ends [$port getName]
  }
}
set ends [lsort -dictionary $ends]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} { incr scan_flops }
}

# Clock gates must pass the clock while shifting: their test enable comes
# from the scan enable port, through buffers and pairs of inverters.
proc enable_source {net} {
  set inverted 0
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [expr {$inverted ? "[$port getName] inverted" : [$port getName]}] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "no driver" }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      return $cell
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "no driver"
}
set gates 0
set stuck {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
  incr gates
  set source [enable_source [$enable getNet]]
  if {$source ne "scan_en"} { lappend stuck "[$inst getName] ($source)" }
}

set writer [open $out/chains.txt.tmp w]
puts $writer "# scan chains of $level traced in $::env(DB); written by scripts/level_netlist.tcl"
puts $writer "level $level scan_flops $scan_flops"
puts $writer "clock_gates $gates test_enable_elsewhere [llength $stuck] [lrange $stuck 0 2]"
set own_flops 0
foreach end $ends {
  set result [trace_chain $end]
  if {[lindex $result 0] eq "error"} {
    puts $writer "broken $end [lindex $result 1]"
    puts "level_netlist: [lindex $result 1]"
    continue
  }
  lassign $result status start flops inversions latches blocks elements
  puts $writer "chain $end from $start flops $flops inversions $inversions latches $latches blocks $blocks"
  foreach element $elements {
    puts $writer "  $element"
    if {[string match "flop *" $element]} { incr own_flops }
  }
}
close $writer
file rename -force $out/chains.txt.tmp $out/chains.txt
puts "level_netlist: [llength $ends] chain ends, $own_flops of $scan_flops scan flops of $level on them, netlist $out/$level.v"

# Stitched netlist, scan chains, scan enables, sequential cells and
# parasitics of a level, all from one database. Environment: LEVEL, DB
# (placed or routed), OUT (folder), and at the top SLICE_CHAINS (the slice's
# own chain table from this script).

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
    } elseif {[regexp {^AND2} $cell] && [buffered_source [[$inst findITerm B] getNet]] eq "scan_en"} {
      lappend elements "gate [$inst getName]"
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

# source of a net through buffers and inverters, remembered by net
array set source_of {}
proc buffered_source {net} {
  global source_of
  set path {}
  set source "no driver"
  set inverted 0
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    set name [$net getName]
    if {[info exists source_of($name)]} {
      lassign $source_of($name) source parity
      set inverted [expr {$inverted ^ $parity}]
      break
    }
    lappend path [list $name $inverted]
    set port ""
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { set port [$term getName] }
    }
    if {$port ne ""} { set source $port ; break }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      set source "$cell [[$driver getInst] getName]"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach step $path {
    lassign $step name before
    set source_of($name) [list $source [expr {$inverted ^ $before}]]
  }
  return [expr {$inverted ? "$source inverted" : $source}]
}

# chains, from their output ports back
set chain_lines {}
array set on_chain {}
set own_flops 0
foreach end $ends {
  set result [trace_chain $end]
  if {[lindex $result 0] eq "error"} {
    lappend chain_lines "broken $end [lindex $result 1]"
    puts "level_netlist: [lindex $result 1]"
    continue
  }
  lassign $result status start flops inversions latches blocks elements
  lappend chain_lines "chain $end from $start flops $flops inversions $inversions latches $latches blocks $blocks"
  foreach element $elements {
    lappend chain_lines "  $element"
    if {[regexp {^(flop|latch) (\S+)$} $element -> kind name]} {
      set on_chain($name) $kind
      if {$kind eq "flop"} { incr own_flops }
    }
  }
}

# Scan enables: every scan flop, and every hardened block's scan_en pin, is
# driven from the scan_en port through buffers and pairs of inverters, which
# timing repair puts on its tree.
set enables 0
set astray {}
foreach inst [$block getInsts] {
  set pin "NULL"
  if {[$inst findITerm SI] ne "NULL"} {
    set pin [$inst findITerm SE]
  } elseif {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm scan_en]
  }
  if {$pin eq "NULL"} continue
  incr enables
  set source [expr {[$pin getNet] eq "NULL" ? "no net" : [buffered_source [$pin getNet]]}]
  if {$source ne "scan_en"} { lappend astray "[$inst getName] ($source)" }
}

# Sequential cells by the kit's Liberty: every one that is not a clock gate
# or a scan flop on a traced chain is named, for the check to find in its
# list. A cell that the Liberty lacks is named too, unless it is a block or
# has no function.
foreach lib [kit_cell_libs slow] { read_liberty $lib }
array set cell_kind {}
set sequential 0
set gates_seen 0
set chained 0
set census_lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || $cell in $physical} continue
  set name [$inst getName]
  if {![info exists cell_kind($cell)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {$lib_cell eq ""} {
      set cell_kind($cell) unknown
    } elseif {[get_property $lib_cell is_clock_gate]} {
      set cell_kind($cell) gate
    } elseif {[get_property $lib_cell is_sequential]} {
      set cell_kind($cell) sequential
    } else {
      set cell_kind($cell) logic
    }
  }
  switch $cell_kind($cell) {
    unknown { lappend census_lines "unclassified $name $cell" ; continue }
    gate { incr gates_seen ; continue }
    logic continue
  }
  incr sequential
  if {[info exists on_chain($name)] && $on_chain($name) eq "flop"} { incr chained ; continue }
  set place [expr {[info exists on_chain($name)] ? "on_chain" : "off_chain"}]
  lappend census_lines "unscanned $name $cell $place"
}

set writer [open $out/chains.txt.tmp w]
puts $writer "# scan chains of $level traced in $::env(DB); written by scripts/level_netlist.tcl"
puts $writer "level $level scan_flops $scan_flops"
puts $writer "clock_gates $gates test_enable_elsewhere [llength $stuck] [lrange $stuck 0 2]"
puts $writer "scan_enables $enables from_elsewhere [llength $astray] [lrange $astray 0 2]"
puts $writer "sequential $sequential chained $chained unscanned [expr {$sequential - $chained}] clock_gates $gates_seen"
foreach line $census_lines { puts $writer $line }
foreach line $chain_lines { puts $writer $line }
close $writer
file rename -force $out/chains.txt.tmp $out/chains.txt
puts "level_netlist: [llength $ends] chain ends, $own_flops of $scan_flops scan flops of $level on them, $chained of $sequential sequential cells on a chain as scan flops, netlist $out/$level.v"

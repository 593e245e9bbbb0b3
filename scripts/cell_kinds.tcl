# Cells of one layout database by kind, and the hold delay cells by the class
# of path that they repair.
# Environment: DB, STAGE (its name in the results), OUT (prefix of the
# results), LATCH (the lockup latch's master), SLICE (the partition's master),
# LEVEL (the level's name in the results; the top when unset).

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rop_cluster"}]
set tag "$level $::env(STAGE)"
set out $::env(OUT)
if {![file readable $::env(DB)]} {
  puts "FAIL $tag cell kinds: no readable database $::env(DB)"
  exit 1
}
if {[catch {read_db $::env(DB)} message]} {
  puts "FAIL $tag cell kinds: $::env(DB) unreadable: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL $tag cell kinds: $::env(DB) holds no design"
  exit 1
}

# Kinds, first match wins. Cells that synthesis made carry a hierarchical
# name or a plain number; every other name comes from a step of the flow.
set kinds {
  logic          "logic from synthesis"
  repair_logic   "logic restructured by repair"
  flops          "flops"
  latches        "lockup latches"
  scan_gates     "scan output gates"
  clock_gates    "clock gates"
  clock_buffers  "clock buffers"
  clock_delay    "clock delay cells"
  port_buffers   "port buffers"
  repair_buffers "repair buffers"
  hold_cells     "hold delay cells"
  spares         "spare cells"
}
set physical {
  tie   "tie cells"
  taps  "tap cells"
  fill  "fill cells"
  slice "partitions"
  memory "memories"
}
foreach {kind text} [concat $kinds $physical] { set count($kind) 0 }
set hold_masters {}
set spare_masters {}
set unclassified {}

proc synthesis_name {name} {
  return [expr {[regexp {^_\d+_$} $name] || [string first . $name] >= 0 || [string first $ $name] >= 0}]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [$inst getName]
  # spare islands, ties included, before the tie cells of the logic
  if {[regexp {^spare_\d+_(\d+|tie_hi|tie_lo)$} $name] && ![$master isBlock]} { return spares }
  if {[$master isBlock]} {
    if {$cell eq $::env(SLICE)} { return slice }
    if {[regexp {^fake(ram|regfile)_} $cell]} { return memory }
    return ""
  }
  if {$type eq "CORE_SPACER"} { return fill }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} { return taps }
  if {[string match CORE_TIE* $type]} { return tie }
  if {$type ne "CORE"} { return "" }
  set buffer [regexp {^(BUF|HB|INV|CKINV)} $cell]
  if {[regexp {^(hold|hold_mend_)\d+$} $name] && $buffer} { return hold_cells }
  if {[regexp {^clock_delay_\d+$} $name] && $buffer} { return clock_delay }
  if {[regexp {^(clkbuf_|clkload|clock_entry_buffer\d*$|clock_spine_root$|slice_clock_|test_mux_buffer_)} $name] && $buffer} { return clock_buffers }
  if {[string match ICG* $cell]} { return clock_gates }
  if {[regexp {^(SDF|DFF)} $cell]} { return flops }
  if {[string match $::env(LATCH) $cell]} { return latches }
  if {[regexp {^slice_scan_out_gate_\d+$} $name] && [string match AND2* $cell]} { return scan_gates }
  if {[regexp {^(input\d+|output\d+|port_buffer_\d+|scan_out_buffer_\d+|slice_scan_out_buffer_\d+)$} $name] && $buffer} { return port_buffers }
  if {[regexp {^(rebuffer|split|load_slew|max_cap|max_length|fanout|wire)\d+$} $name] && $buffer} { return repair_buffers }
  if {[regexp {^(remap|clone)\d+$} $name]} { return repair_logic }
  if {[synthesis_name $name]} { return logic }
  return ""
}

# Hold classes. A hold cell's path is followed back through buffers to its
# driver and forward through buffers to its loads.
proc passes {inst} {
  return [expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc driver_of {net} {
  for {set hop 0} {$hop < 100} {incr hop} {
    if {[llength [$net getBTerms]]} {
      foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] } }
    }
    set found ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set found $iterm } }
    if {$found eq ""} { return [list none [$net getName]] }
    set inst [$found getInst]
    if {![passes $inst]} { return [list pin $found] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none [$inst getName]] }
  }
  error "cell_kinds: no driver within 100 buffers of [$net getName]"
}

proc loads_of {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { lappend loads [list port [$port getName]] } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

proc scan_input {load} {
  lassign $load what object
  if {$what ne "pin"} { return "" }
  set inst [$object getInst]
  set master [[$inst getMaster] getName]
  set pin [[$object getMTerm] getName]
  if {$master eq $::env(SLICE) && [string match {scan_in*} $pin]} { return "a slice" }
  if {[regexp {^SDF} $master] && $pin eq "SI"} { return "a top flop" }
  if {[string match $::env(LATCH) $master] && $pin eq "D"} { return "a lockup latch" }
  return ""
}

proc hold_class {inst} {
  lassign [driver_of [[$inst findITerm A] getNet]] what driver
  set loads [loads_of [[$inst findITerm Y] getNet]]
  if {![llength $loads]} { return [list other "no load"] }
  set into [lsort -unique [lmap load $loads { scan_input $load }]]
  if {"" ni $into} { return [list scan [join $into ", "]] }
  if {$what eq "port" || [lsearch -index 0 $loads port] >= 0} { return [list port ""] }
  if {$what eq "pin" && [[[$driver getInst] getMaster] getName] eq $::env(SLICE)} { return [list slice_to_spine ""] }
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "pin" && [[[$object getInst] getMaster] getName] eq $::env(SLICE)} { return [list spine_to_slice ""] }
  }
  return [list other ""]
}
set classes {
  scan           "scan shift into a scan input"
  slice_to_spine "slice to spine"
  spine_to_slice "spine to slice"
  port           "port"
  other          "other"
}
foreach {class text} $classes { set held($class) 0 }
set scan_detail {}

foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  incr count($kind)
  if {$kind eq "spares"} { dict incr spare_masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] }
  if {$kind ne "hold_cells"} continue
  dict incr hold_masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
  lassign [hold_class $inst] class detail
  incr held($class)
  if {$class eq "scan"} { dict incr scan_detail $detail }
}

# results: one line a kind and a class, then the verdict
set cells 0
foreach {kind text} $kinds { incr cells $count($kind) }
set writer [open $out.kinds w]
foreach {kind text} $kinds { puts $writer [format "kind\t%s\t%d" $text $count($kind)] }
set without [expr {$cells - $count(spares)}]
puts $writer [format "kind\t%s\t%d" "standard cells without spares" $without]
puts $writer [format "kind\t%s\t%d" "standard cells with spares" $cells]
foreach {kind text} $physical { puts $writer [format "apart\t%s\t%d" $text $count($kind)] }
foreach {class text} $classes { puts $writer [format "hold\t%s\t%d" $text $held($class)] }
dict for {detail number} $scan_detail { puts $writer [format "scan\tinto %s\t%d" $detail $number] }
dict for {master number} $hold_masters { puts $writer [format "master\t%s\t%d" $master $number] }
dict for {master number} [lsort -stride 2 $spare_masters] { puts $writer [format "spare\t%s\t%d" $master $number] }
close $writer

if {[llength $unclassified]} {
  puts "FAIL $tag cell kinds: [llength $unclassified] cells of no kind, first [join [lrange [lsort $unclassified] 0 2] {, }]"
  exit 1
}
# The top holds six partitions, a slice its eight memories.
set blocks [expr {$level eq "rop_cluster" ? $count(slice) : $count(memory)}]
if {!$cells || !$blocks} {
  puts "FAIL $tag cell kinds: $cells standard cells and $count(slice) partitions and $count(memory) memories in $::env(DB)"
  exit 1
}
puts "PASS $tag cell kinds: $cells standard cells with spares, $without without, $count(spares) spare cells, $count(hold_cells) hold delay cells, every cell of a kind"

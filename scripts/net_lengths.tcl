# Routed length of every signal and clock net of a level, by layer, with the
# longest signal nets and a count by length.
# Environment: DB, DB_SUM (its checksum for the report, optional), LEVEL, OUT
# (prefix of the results), SLICE (the partition's master), LONGEST (rows of
# the table), BINS (bounds of the count in um), OVER (the length in um whose
# nets are counted apart).

set level $::env(LEVEL)
set tag "$level net lengths"
set out $::env(OUT)
set longest $::env(LONGEST)
set bins [lsort -real $::env(BINS)]
set over $::env(OVER)

proc fail {text} {
  puts "FAIL $::tag: $text"
  exit 1
}

if {![file readable $::env(DB)]} { fail "no readable database $::env(DB)" }
if {[catch {read_db $::env(DB)} message]} { fail "$::env(DB) unreadable: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { fail "$::env(DB) holds no design" }
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# hardened blocks, and the spine between the two rows of slices
set blocks {}
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq $::env(SLICE)} { lappend slices $box }
}
set spine {}
if {[llength $slices]} {
  set rows [lsort -integer -unique [lmap box $slices { $box yMin }]]
  if {[llength $rows] != 2} { fail "[llength $slices] slices in [llength $rows] rows, not two" }
  set spine_low 0
  set spine_high [$die yMax]
  foreach box $slices {
    if {[$box yMin] == [lindex $rows 0]} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
  if {$spine_high <= $spine_low} { fail "the rows of slices overlap, so there is no spine" }
  set spine [list [$die xMin] $spine_low [$die xMax] $spine_high]
}

set names {}
foreach opcode {BTERM END_DECODE ITERM JUNCTION PATH POINT POINT_EXT RECT RULE SHORT TECH_VIA VIA VWIRE} {
  dict set names [set ::odb::dbWireDecoder_$opcode] $opcode
}

# overlap of a segment with a box, in database units
proc overlap {x1 y1 x2 y2 xlow ylow xhigh yhigh} {
  if {$y1 == $y2} {
    if {$y1 < $ylow || $y1 > $yhigh} { return 0 }
    return [expr {max(0, min(max($x1, $x2), $xhigh) - max(min($x1, $x2), $xlow))}]
  }
  if {$x1 < $xlow || $x1 > $xhigh} { return 0 }
  return [expr {max(0, min(max($y1, $y2), $yhigh) - max(min($y1, $y2), $ylow))}]
}

# Centre lines of a wire from its path points: a dict of length by layer,
# then the lengths in the spine and over blocks. A path restarts at each
# branch, so its first point adds no length. The database counts each patch
# by its long side less its short one, which we keep apart to compare totals.
proc decode {wire} {
  global names spine blocks
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  set in_spine 0
  set over_blocks 0
  set patches 0
  set last {}
  for {set step 0} {1} {incr step} {
    if {$step > 10000000} { error "no end after $step steps" }
    set opcode [$decoder next]
    if {![dict exists $names $opcode]} { error "unknown opcode $opcode" }
    switch [dict get $names $opcode] {
      END_DECODE { break }
      PATH - JUNCTION - SHORT { set last {} }
      VWIRE { error "a virtual wire, so part of the route is missing" }
      POINT - POINT_EXT {
        lassign [$decoder getPoint] x y
        if {$last eq ""} { set last [list $x $y]; continue }
        lassign $last x0 y0
        if {$x0 != $x && $y0 != $y} { error "diagonal segment ($x0 $y0) to ($x $y)" }
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        dict incr layers [[$decoder getLayer] getName] $length
        if {[llength $spine]} { incr in_spine [overlap $x0 $y0 $x $y {*}$spine] }
        foreach box $blocks { incr over_blocks [overlap $x0 $y0 $x $y {*}$box] }
        set last [list $x $y]
      }
      RECT {
        lassign [$decoder getRect] x1 y1 x2 y2
        incr patches [expr {abs(abs($x2 - $x1) - abs($y2 - $y1))}]
      }
      TECH_VIA - VIA - ITERM - BTERM - RULE {}
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [list $layers $in_spine $over_blocks $patches]
}

proc short_master {inst} {
  return [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
}

proc pin_text {pin} {
  if {[string match *dbBTerm* $pin]} { return "port [$pin getName]" }
  set inst [$pin getInst]
  set text "[$inst getName]/[[$pin getMTerm] getName]"
  if {![[$inst getMaster] isBlock]} { append text " ([short_master $inst])" }
  return $text
}

proc drivers_of {net} {
  set found {}
  foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { lappend found $port } }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend found $iterm } }
  return $found
}

proc loads_of {net} {
  set found {}
  foreach port [$net getBTerms] { if {[$port getIoType] ne "INPUT"} { lappend found $port } }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {![$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

# A buffer or inverter chain is followed back to the pin that feeds it.
proc source_of {pin} {
  for {set hop 0} {$hop < 100} {incr hop} {
    if {[string match *dbBTerm* $pin]} { return [list $pin $hop] }
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return [list $pin $hop] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list $pin $hop] }
    set before [drivers_of [$input getNet]]
    if {![llength $before]} { return [list $pin $hop] }
    set pin [lindex $before 0]
  }
  return [list $pin $hop]
}

# A clock net is typed so, feeds a clock pin, or is buffered from a clock
# net: repair buffers on a clock port's way to the test clock mux leave
# nets typed as signals.
proc clock_net {net} {
  for {set hop 0} {$hop < 100} {incr hop} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1 || [string match *dbBTerm* [lindex $drivers 0]]} { return 0 }
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return 0 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# every routed signal and clock net
set nets {}
set unrouted {}
set undecoded {}
set mismatch {}
set layer_names {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layer_names [$layer getName] }
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  if {[llength [drivers_of $net]] + [llength [loads_of $net]] < 2} continue
  set kind [expr {[clock_net $net] ? "clock" : "signal"}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  if {[catch {decode $wire} result]} {
    lappend undecoded "[$net getName] ($result)"
    continue
  }
  lassign $result layers in_spine over_blocks patches
  set total 0
  foreach {layer length} $layers { incr total $length }
  if {$total + $patches != [$wire getLength]} {
    lappend mismatch "[$net getName] ($total + $patches against [$wire getLength])"
    continue
  }
  lappend nets [list [$net getName] $kind $total $layers $in_spine $over_blocks]
}

set routed [llength $nets]
if {[llength $unrouted]} {
  fail "[llength $unrouted] of [expr {$routed + [llength $unrouted] + [llength $undecoded] + [llength $mismatch]}] nets with two or more pins have no wire, first [join [lrange [lsort $unrouted] 0 2] {, }]"
}
if {[llength $undecoded]} {
  fail "[llength $undecoded] wires could not be decoded, first [lindex [lsort $undecoded] 0]"
}
if {[llength $mismatch]} {
  fail "[llength $mismatch] wires decode to another length than the database gives, first [lindex [lsort $mismatch] 0]"
}
if {[lsearch -index 1 $nets signal] < 0} { fail "no routed signal net in $::env(DB)" }

proc um {length} { return [expr {$length / double($::units)}] }

# all nets, one line each
set table [open $out.tsv w]
puts $table [join [concat net kind length_um spine_um over_blocks_um $layer_names] "\t"]
foreach row [lsort -index 2 -integer -decreasing $nets] {
  lassign $row name kind total layers in_spine over_blocks
  set line [list $name $kind [format %.3f [um $total]] [format %.3f [um $in_spine]] [format %.3f [um $over_blocks]]]
  foreach layer $layer_names {
    lappend line [format %.3f [um [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0}]]]
  }
  puts $table [join $line "\t"]
}
close $table

# counts by length, and length by layer
set bounds [concat 0 $bins]
foreach kind {signal clock spine} {
  set count($kind) 0
  set count($kind,over) 0
  set sum($kind) 0
  foreach bound $bounds { set count($kind,$bound) 0 }
}
foreach layer $layer_names { set by_layer($layer) 0 }
set spine_wire 0
foreach row $nets {
  lassign $row name kind total layers in_spine
  set length [um $total]
  foreach bound $bounds { if {$length >= $bound} { set bin $bound } }
  set kinds [list $kind]
  if {$kind eq "signal" && 2 * $in_spine > $total} { lappend kinds spine }
  foreach counted $kinds {
    incr count($counted)
    incr count($counted,$bin)
    if {$length > $over} { incr count($counted,over) }
  }
  incr sum($kind) $total
  if {$kind eq "signal"} {
    foreach {layer part} $layers { incr by_layer($layer) $part }
    incr spine_wire $in_spine
  }
}

set report [open $out.rpt w]
set written [clock format [file mtime $::env(DB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set checksum [expr {[info exists ::env(DB_SUM)] && $::env(DB_SUM) ne "" ? ", sha256 $::env(DB_SUM)" : ""}]
puts $report "$level: routed nets of $::env(DB) (written $written$checksum)"
puts $report ""
set columns [expr {[llength $spine] ? {signal spine clock} : {signal clock}}]
puts $report [format "%-22s[string repeat { %10s} [llength $columns]]" "length (um)" {*}[lmap column $columns {
  expr {$column eq "spine" ? "in spine" : $column}
}]]
for {set i 0} {$i < [llength $bounds]} {incr i} {
  set low [lindex $bounds $i]
  set high [lindex $bounds $i+1]
  set text [expr {$high eq "" ? "$low and over" : "$low to $high"}]
  puts $report [format "%-22s[string repeat { %10d} [llength $columns]]" $text {*}[lmap column $columns { set count($column,$low) }]]
}
puts $report [format "%-22s[string repeat { %10d} [llength $columns]]" "over $over" {*}[lmap column $columns { set count($column,over) }]]
puts $report [format "%-22s[string repeat { %10d} [llength $columns]]" "nets" {*}[lmap column $columns { set count($column) }]]
set sum(spine) $spine_wire
puts $report [format "%-22s[string repeat { %10.1f} [llength $columns]]" "wire (um)" {*}[lmap column $columns { um $sum($column) }]]
puts $report ""
if {[llength $spine]} {
  puts $report "In spine counts the signal nets with more than half of their length in the"
  puts $report "spine, and its wire is all signal wire that lies there."
  puts $report ""
}
puts $report "signal wire by layer (um)"
foreach layer $layer_names {
  if {$by_layer($layer)} { puts $report [format "  %-6s %12.1f" $layer [um $by_layer($layer)]] }
}
puts $report ""
if {[llength $spine]} {
  puts $report [format "spine from y = %.3f to %.3f um; over blocks means over the slices" \
    [um [lindex $spine 1]] [um [lindex $spine 3]]]
} else {
  puts $report "no slices, so no spine; over blocks means over the memories"
}
puts $report ""
puts $report "the $longest longest signal nets"
set signals [lsort -index 2 -integer -decreasing [lsearch -all -inline -index 1 $nets signal]]
foreach row [lrange $signals 0 $longest-1] {
  lassign $row name kind total layers in_spine over_blocks
  set net [$block findNet $name]
  set parts {}
  foreach {layer part} [lsort -stride 2 -index 1 -integer -decreasing $layers] {
    if {[um $part] >= 0.05} { lappend parts [format "%s %.1f" $layer [um $part]] }
  }
  set drivers [drivers_of $net]
  set driver [expr {[llength $drivers] ? [pin_text [lindex $drivers 0]] : "none"}]
  if {[llength $drivers]} {
    lassign [source_of [lindex $drivers 0]] source hops
    if {$hops} { append driver ", through $hops buffer stage[expr {$hops > 1 ? "s" : ""}] from [pin_text $source]" }
  }
  set loads [lsort [lmap pin [loads_of $net] { pin_text $pin }]]
  set load_text "[llength $loads]: [join [lrange $loads 0 2] {, }]"
  if {[llength $loads] > 3} { append load_text ", ..." }
  set where [format "over blocks %.1f um" [um $over_blocks]]
  if {[llength $spine]} { set where [format "spine %.1f um, %s" [um $in_spine] $where] }
  puts $report [format "%s  %.1f um, %s" $name [um $total] $where]
  puts $report "    layers: [join $parts {, }]"
  puts $report "    driver: $driver"
  puts $report "    loads $load_text"
}
close $report

set first [lindex $signals 0]
puts [format "PASS %s: %d signal and %d clock nets decoded, %d signal nets over %s um, the longest %s at %.1f um" \
  $tag $count(signal) $count(clock) $count(signal,over) $over [lindex $first 0] [um [lindex $first 2]]]

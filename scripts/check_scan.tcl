# Judges a level's scan shift run against the chains traced in its netlist.
# Environment: LEVEL, CHAINS (table of scripts/level_netlist.tcl), LOG and
# SIM_STATUS (the shift run's output and exit code), SIM_MESSAGES (the
# simulator's report lines by kind), EXPECT (chain ends by output port and
# their count, e.g. "scan_out 16"), RECORD (the flow's own record of the
# chain order, compared where given, and RECORD_NEWER, set when that record
# was written after the database).

set failures 0
proc judge {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc read_lines {path} {
  set reader [open $path r]
  set lines [split [read $reader] "\n"]
  close $reader
  return $lines
}

set level $::env(LEVEL)
foreach name {CHAINS LOG SIM_MESSAGES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL input: $name ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}]) does not exist"
    puts "scan check of $level: 1 failed"
    exit 1
  }
}

# Sequential cells that are no scan flop on a chain, by level: a name
# pattern, where the cell must stand (on_chain or off_chain) and the reason.
# Every other such cell fails, and so does an entry that matches none.
set unscanned_allowed {
  rop_slice {}
  rop_cluster {
    scan_lockup_* on_chain "lockup latch on a slice chain, in front of each slice and before slice_scan_out; it holds the shifted bit through the high phase of the clock and is no scan cell"
  }
}

# chains traced in the netlist
set traced {}
array set chain_flops {}
array set chain_inversions {}
array set chain_start {}
array set chain_order {}
array set chain_hops {}
set scan_flops -1
set on_chains 0
set current ""
set census {}
set unscanned {}
foreach line [read_lines $::env(CHAINS)] {
  if {[regexp {^level \S+ scan_flops (\d+)} $line -> count]} {
    set scan_flops $count
  } elseif {[regexp {^clock_gates (\d+) test_enable_elsewhere (\d+)(.*)$} $line -> gates stuck examples]} {
    judge [expr {$stuck == 0}] test_enable "$stuck of $gates clock gates take their test enable from elsewhere than scan_en[string trimright $examples]"
  } elseif {[regexp {^scan_enables (\d+) from_elsewhere (\d+)(.*)$} $line -> enables astray examples]} {
    judge [expr {$enables > 0 && $astray == 0}] scan_enable \
      "$astray of $enables scan enable pins (scan flops and blocks) are driven from elsewhere than scan_en through buffers and inverter pairs[string trimright $examples]"
  } elseif {[regexp {^sequential (\d+) chained (\d+) unscanned (\d+) clock_gates (\d+)$} $line -> sequential chained unscanned_count gates_seen]} {
    set census [list $sequential $chained $unscanned_count $gates_seen]
  } elseif {[regexp {^unscanned (\S+) (\S+) (on_chain|off_chain)$} $line -> name cell place]} {
    lappend unscanned [list $name $cell $place]
  } elseif {[regexp {^unclassified (\S+) (\S+)$} $line -> name cell]} {
    judge 0 sequential "$name ($cell) has no Liberty cell of the kit, so it can't be told whether it is sequential"
  } elseif {[regexp {^chain (\S+) from (\S+) flops (\d+) inversions (\d+)} $line -> end start flops inversions]} {
    lappend traced $end
    set chain_start($end) $start
    set chain_flops($end) $flops
    set chain_inversions($end) $inversions
    set chain_order($end) {}
    set chain_hops($end) {}
    set current $end
  } elseif {[regexp {^broken (\S+) (.*)} $line -> end text]} {
    judge 0 trace $text
    set current ""
  } elseif {[regexp {^  flop (\S+)} $line -> flop] && $current ne ""} {
    lappend chain_order($current) $flop
    incr on_chains
  } elseif {[regexp {^  (block|latch) } $line -> kind] && $current ne ""} {
    lappend chain_hops($current) $kind
  } elseif {[regexp {^  gate \S+$} $line] && $current ne ""} {
    lappend chain_hops($current) gate
  } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
    judge 0 trace "unparsed line in $::env(CHAINS): $line"
  }
}

# chain ends and their inputs, as the specification pairs them
foreach {prefix count} $::env(EXPECT) {
  set found [llength [lsearch -all -glob $traced "$prefix\\\[*"]]
  judge [expr {$found == $count}] count "$found chains end on $prefix, $count expected"
}
foreach end $traced {
  set expected [string map {scan_out scan_in} $end]
  judge [expr {$chain_start($end) eq $expected && $chain_flops($end) > 0}] trace \
    "$end comes from $chain_start($end) through $chain_flops($end) flops, $chain_inversions($end) inversions"
}
# a lockup latch between every two hardened blocks on a chain
foreach end $traced {
  set blocks [llength [lsearch -all $chain_hops($end) block]]
  if {$blocks == 0} continue
  set bare [regexp -all {block block} [join $chain_hops($end) " "]]
  judge [expr {$bare == 0}] lockup "$end passes $blocks blocks and [llength [lsearch -all $chain_hops($end) latch]] lockup latches, $bare hops without one"
}
judge [expr {$scan_flops > 0 && $on_chains == $scan_flops}] coverage "$on_chains of $scan_flops scan flops of $level on a chain"

# every sequential cell on a chain as a scan flop, or listed with its reason
if {[llength $census] != 4} {
  judge 0 sequential "no census of sequential cells in $::env(CHAINS)"
} else {
  lassign $census sequential chained unscanned_count gates_seen
  if {$unscanned_count != [llength $unscanned]} {
    judge 0 sequential "$::env(CHAINS) counts $unscanned_count sequential cells that are no scan flop on a chain and names [llength $unscanned]"
  }
  set entries [expr {[dict exists $unscanned_allowed $level] ? [dict get $unscanned_allowed $level] : {}}]
  array set matched {}
  set unlisted {}
  foreach item $unscanned {
    lassign $item name cell place
    set found ""
    foreach {pattern where reason} $entries {
      if {[string match $pattern $name] && $place eq $where} { set found $pattern ; break }
    }
    if {$found eq ""} {
      lappend unlisted "$name ($cell, $place)"
    } else {
      incr matched($found)
    }
  }
  set listed 0
  foreach {pattern where reason} $entries {
    if {![info exists matched($pattern)]} {
      judge 0 sequential "the entry $pattern ($where) of $level matches no sequential cell"
      continue
    }
    incr listed $matched($pattern)
    judge 1 listed "$matched($pattern) sequential cells $pattern ($where): $reason"
  }
  judge [expr {[llength $unlisted] == 0 && $sequential > 0}] sequential \
    "$sequential sequential cells of $level: $chained scan flops on a chain, $listed listed, [llength $unlisted] neither[expr {[llength $unlisted] ? ", first [join [lrange $unlisted 0 2] {, }]" : ""}]; $gates_seen clock gates apart"
}

# shift run
set measured {}
set done 0
set reports {}
foreach line [read_lines $::env(LOG)] {
  if {[regexp {^SCAN chain (\S+) length (\d+) inverting ([01]) compared (\d+)} $line -> end length inverting compared]} {
    dict set measured $end [list $length $inverting $compared]
  } elseif {[regexp {^SCAN chain (\S+) no_match cycles (\d+) unknown (\d+)} $line -> end cycles unknown]} {
    dict set measured $end [list none $cycles $unknown]
  } elseif {[regexp {^SCAN DONE} $line]} {
    set done 1
  } elseif {[string trim $line] ne ""} {
    lappend reports $line
  }
}
judge [expr {$::env(SIM_STATUS) == 0 && $done}] simulation "shift run exit $::env(SIM_STATUS), [expr {$done ? {finished} : {did not finish}}] ($::env(LOG))"

# Every other line of the log is a report of the simulator or the bench, and
# fails the run by its kind; a line of no known kind fails as unparsed.
source $::env(SIM_MESSAGES)
set kinds [dict keys $sim_message_kinds]
array set kind_lines {}
set previous ""
foreach line $reports {
  if {$previous ne "" && [regexp $sim_message_continuation $line]} continue
  set previous unparsed
  dict for {kind pattern} $sim_message_kinds {
    if {[regexp $pattern $line]} { set previous $kind ; break }
  }
  lappend kind_lines($previous) $line
}
foreach kind [concat $kinds unparsed] {
  if {![info exists kind_lines($kind)]} continue
  judge 0 log "[llength $kind_lines($kind)] $kind lines in $::env(LOG), first: [string range [lindex $kind_lines($kind) 0] 0 200]"
}
if {[array size kind_lines] == 0} {
  judge 1 log "no report of the simulator or the bench in $::env(LOG) (kinds [join $kinds {, }])"
}
foreach end $traced {
  if {![dict exists $measured $end]} {
    judge 0 shift "$end was not measured"
    continue
  }
  lassign [dict get $measured $end] length inverting compared
  if {$length eq "none"} {
    judge 0 shift "$end: the pattern never arrived intact in $inverting shift cycles ($compared of them unknown), $chain_flops($end) flops traced"
    continue
  }
  set parity [expr {$chain_inversions($end) % 2}]
  judge [expr {$length == $chain_flops($end) && $inverting == $parity}] shift \
    "$end: $length shift cycles, inverting $inverting, $compared bits intact; traced $chain_flops($end) flops, inverting $parity"
}
dict for {end result} $measured {
  if {$end ni $traced} { judge 0 shift "$end was measured but no chain ends there" }
}

# the flow's own record of the order, from scan input to output
if {[info exists ::env(RECORD)] && $::env(RECORD) ne ""} {
  if {![file exists $::env(RECORD)]} {
    judge 0 record "$::env(RECORD) does not exist"
  } elseif {[info exists ::env(RECORD_NEWER)] && $::env(RECORD_NEWER) ne ""} {
    judge 0 record "$::env(RECORD_NEWER) was written after the database, by a newer run of the flow"
  } else {
    array set recorded {}
    set current ""
    foreach line [read_lines $::env(RECORD)] {
      if {[regexp {^chain \d+ \d+ \S+ (\S+)} $line -> end]} {
        set current $end
        set recorded($end) {}
      } elseif {[regexp {^  (\S+)} $line -> flop] && $current ne ""} {
        lappend recorded($current) $flop
      }
    }
    if {[array size recorded] == 0} { judge 0 record "no chain in $::env(RECORD)" }
    foreach end [lsort -dictionary [array names recorded]] {
      if {![info exists chain_order($end)]} {
        judge 0 record "$end is recorded by the flow but not traced"
        continue
      }
      set traced_order $chain_order($end)
      set position -1
      for {set i 0} {$i < max([llength $traced_order], [llength $recorded($end)])} {incr i} {
        if {[lindex $traced_order $i] ne [lindex $recorded($end) $i]} { set position $i ; break }
      }
      if {$position < 0} {
        judge 1 record "$end: the order of its [llength $traced_order] flops matches the flow's record"
      } else {
        judge 0 record "$end: flop [expr {$position + 1}] is [lindex $traced_order $position], the flow's record has [lindex $recorded($end) $position]"
      }
    }
  }
}

puts "scan check of $level: $failures failed"
exit [expr {$failures > 0}]

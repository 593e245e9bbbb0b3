# Judges a level's scan shift run against the chains traced in its netlist.
# Environment: LEVEL, CHAINS (table of scripts/level_netlist.tcl), LOG and
# SIM_STATUS (the shift run's output and exit code), EXPECT (chain ends by
# output port and their count, e.g. "scan_out 16"), RECORD (the flow's own
# record of the chain order, compared where given, and RECORD_NEWER, set
# when that record was written after the database).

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
foreach name {CHAINS LOG} {
  if {![file exists $::env($name)]} {
    puts "FAIL input: $::env($name) does not exist"
    puts "scan check of $level: 1 failed"
    exit 1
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
foreach line [read_lines $::env(CHAINS)] {
  if {[regexp {^level \S+ scan_flops (\d+)} $line -> count]} {
    set scan_flops $count
  } elseif {[regexp {^clock_gates (\d+) test_enable_elsewhere (\d+)(.*)$} $line -> gates stuck examples]} {
    judge [expr {$stuck == 0}] test_enable "$stuck of $gates clock gates take their test enable from elsewhere than scan_en[string trimright $examples]"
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

# shift run
set measured {}
set done 0
foreach line [read_lines $::env(LOG)] {
  if {[regexp {^SCAN chain (\S+) length (\d+) inverting ([01]) compared (\d+)} $line -> end length inverting compared]} {
    dict set measured $end [list $length $inverting $compared]
  } elseif {[regexp {^SCAN chain (\S+) no_match cycles (\d+) unknown (\d+)} $line -> end cycles unknown]} {
    dict set measured $end [list none $cycles $unknown]
  } elseif {[regexp {^SCAN DONE} $line]} {
    set done 1
  }
}
judge [expr {$::env(SIM_STATUS) == 0 && $done}] simulation "shift run exit $::env(SIM_STATUS), [expr {$done ? {finished} : {did not finish}}] ($::env(LOG))"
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

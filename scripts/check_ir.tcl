# Static IR drop over both levels: a slice's own drop from its supply pins
# adds to the top's drop from the bumps, per rail, at 1.25 times the peak
# workload's power, against the specification's 3%.
# Environment: SLICE_FLOW (the slice flow's IR report), SLICE_SIGNOFF (the
# folder of sign-off's ir check of the slice), TOP (the top's IR report),
# SCALE (1.25), LIMIT (percent of the supply).

set failures 0
proc judge {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc read_text {path} {
  if {![file exists $path]} { return "" }
  set reader [open $path r]
  set text [read $reader]
  close $reader
  return $text
}

set rails {VDD VSS}
array set slice {}
array set top {}

# slice flow: "VDD worst drop 2.32 mV, 0.332% of 0.70 V"
set text [read_text $::env(SLICE_FLOW)]
foreach rail $rails {
  if {[regexp -line "^$rail worst drop \\S+ mV, (\\S+)% of (\\S+) V" $text -> percent volts] && [string is double -strict $percent]} {
    lappend slice($rail) [list $percent "slice flow"]
  } else {
    judge 0 report "no $rail drop in $::env(SLICE_FLOW)"
  }
}

# sign-off's ir check of the slice: one log a rail, each in volts; the
# ground rail's log gives no supply, so both take the power rail's
set supply ""
regexp -line {^Supply voltage\s*:\s*(\S+) V} [read_text $::env(SLICE_SIGNOFF)/VDD.log] -> supply
foreach rail $rails {
  set log $::env(SLICE_SIGNOFF)/$rail.log
  set text [read_text $log]
  if {[regexp -line {^Net\s*:\s*(\S+)} $text -> net] && $net eq $rail
      && [regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $text -> drop]
      && [string is double -strict $drop] && [string is double -strict $supply] && $supply > 0} {
    lappend slice($rail) [list [expr {100.0 * $drop / $supply}] "slice sign-off"]
  } else {
    judge 0 report "no $rail drop in $log"
  }
}

# top: "VDD slice worst drop  3.56 mV  0.509%  at u_slice4" and the same for
# the spine; the worse of the two is taken, since the spine's own cells sit
# on the top's rails as well
set text [read_text $::env(TOP)]
foreach rail $rails {
  foreach part {slice spine} {
    if {[regexp -line "^$rail\\s+$part\\s+worst drop\\s+\\S+ mV\\s+(\\S+)%\\s+at (\\S+)" $text -> percent where] && [string is double -strict $percent]} {
      lappend top($rail) [list $percent "top at $where"]
    } else {
      judge 0 report "no $rail $part drop in $::env(TOP)"
    }
  }
}

proc worst {figures} {
  set best [list -1 none]
  foreach figure $figures {
    if {[lindex $figure 0] > [lindex $best 0]} { set best $figure }
  }
  return $best
}

set scale $::env(SCALE)
set limit $::env(LIMIT)
foreach rail $rails {
  if {![info exists slice($rail)] || ![info exists top($rail)]} {
    judge 0 $rail "no drop of both levels"
    continue
  }
  lassign [worst $slice($rail)] slice_drop slice_source
  lassign [worst $top($rail)] top_drop top_source
  set sum [expr {$scale * ($slice_drop + $top_drop)}]
  judge [expr {$sum <= $limit}] $rail [format "%.3f%% (%s) + %.3f%% (%s), times %.2f: %.3f%% (at most %.1f%%)" \
    $slice_drop $slice_source $top_drop $top_source $scale $sum $limit]
}

puts "IR check over both levels: $failures failed"
exit [expr {$failures > 0}]

# Idle power of the cluster's standard cells against full load: the top's own
# cells and each of the six slices, from the same two bench runs.
# Environment: RESULTS (lines of scripts/power_level.tcl), IDLE_LOG and
# WORKLOAD_LOG (the bench runs on the netlists, with their exit codes in
# IDLE_STATUS and WORKLOAD_STATUS), SCOPES (every instance expected for each
# run), LIMIT (idle share in percent), MIN_ANNOTATED (percent of pins).

set failures 0
proc judge {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

# the runs must pass on the netlists, or their activity means little
foreach run {idle workload} {
  set log $::env([string toupper $run]_LOG)
  set status $::env([string toupper $run]_STATUS)
  set last ""
  set failed 0
  if {[file exists $log]} {
    set reader [open $log r]
    foreach line [split [read $reader] "\n"] {
      if {[string trim $line] ne ""} { set last [string trim $line] }
      if {[string match "*BENCH FAIL*" $line]} { set failed 1 }
    }
    close $reader
  }
  judge [expr {$status == 0 && $last eq "BENCH PASS" && !$failed}] bench_$run "+test=$run on the netlists: exit $status, last line '$last' ($log)"
}

array set power {}
if {[file exists $::env(RESULTS)]} {
  set reader [open $::env(RESULTS) r]
  while {[gets $reader line] >= 0} {
    if {[regexp {^power (\S+) \S+ (\S+) std_mw (\S+) .* annotated (\d+) unannotated (\d+)$} $line -> run scope standard annotated unannotated]} {
      set power($run,$scope) $standard
      set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
      judge [expr {$share >= $::env(MIN_ANNOTATED)}] annotated \
        [format "%s %s: %.1f%% of %d pins have activity from the dump (at least %.0f%%)" $run $scope $share [expr {$annotated + $unannotated}] $::env(MIN_ANNOTATED)]
    }
  }
  close $reader
}

set totals {}
foreach run {idle workload} {
  set sum 0.0
  set missing {}
  foreach scope $::env(SCOPES) {
    if {[info exists power($run,$scope)]} {
      set sum [expr {$sum + $power($run,$scope)}]
    } else {
      lappend missing $scope
    }
  }
  judge [expr {[llength $missing] == 0}] levels "$run: [expr {[llength $::env(SCOPES)] - [llength $missing]}] of [llength $::env(SCOPES)] instances have a power figure [lrange $missing 0 2]"
  dict set totals $run $sum
}

set idle [dict get $totals idle]
set full [dict get $totals workload]
if {$full > 0} {
  set ratio [expr {100.0 * $idle / $full}]
  judge [expr {$ratio <= $::env(LIMIT)}] idle_power \
    [format "standard cells %.3f mW idle against %.3f mW at full load: %.2f%% (at most %.0f%%)" $idle $full $ratio $::env(LIMIT)]
} else {
  judge 0 idle_power "no full-load power"
}

puts "power check: $failures failed"
exit [expr {$failures > 0}]

# Idle power of the cluster's standard cells against full load: the top's own
# cells and each of the six slices, from the same two bench runs.
# Environment: RESULTS (lines of scripts/power_level.tcl), IDLE_LOG and
# WORKLOAD_LOG (the bench runs on the netlists, with their exit codes in
# IDLE_STATUS and WORKLOAD_STATUS), SCOPES (every instance expected for each
# run), CORNERS (the corners judged), LIMIT (idle share in percent),
# MIN_ANNOTATED (percent of pins).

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

# The specification names no corner for idle power, so the share is judged
# at every corner given, the slow one at 100 C included, where leakage
# counts fully in idle.
set corners $::env(CORNERS)
array set power {}
if {[file exists $::env(RESULTS)]} {
  set reader [open $::env(RESULTS) r]
  while {[gets $reader line] >= 0} {
    if {[regexp {^power (\S+) \S+ (\S+) corner (\S+) std_mw (\S+) .* annotated (\d+) unannotated (\d+)$} $line -> run scope corner standard annotated unannotated]} {
      set power($run,$scope,$corner) $standard
      if {$corner ne [lindex $corners 0]} continue
      set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
      judge [expr {$share >= $::env(MIN_ANNOTATED)}] annotated \
        [format "%s %s: %.1f%% of %d pins have activity from the dump (at least %.0f%%)" $run $scope $share [expr {$annotated + $unannotated}] $::env(MIN_ANNOTATED)]
    } elseif {[string match "power *" $line]} {
      judge 0 results "unreadable line in $::env(RESULTS): $line"
    }
  }
  close $reader
} else {
  judge 0 results "no results file $::env(RESULTS)"
}

foreach corner $corners {
  set totals {}
  foreach run {idle workload} {
    set sum 0.0
    set missing {}
    foreach scope $::env(SCOPES) {
      if {[info exists power($run,$scope,$corner)]} {
        set sum [expr {$sum + $power($run,$scope,$corner)}]
      } else {
        lappend missing $scope
      }
    }
    judge [expr {[llength $missing] == 0}] levels "$run, $corner corner: [expr {[llength $::env(SCOPES)] - [llength $missing]}] of [llength $::env(SCOPES)] instances have a power figure [lrange $missing 0 2]"
    dict set totals $run $sum
  }

  set idle [dict get $totals idle]
  set full [dict get $totals workload]
  if {$full > 0} {
    set ratio [expr {100.0 * $idle / $full}]
    judge [expr {$ratio <= $::env(LIMIT)}] idle_power \
      [format "%s corner: standard cells %.3f mW idle against %.3f mW at full load: %.2f%% (at most %.0f%%)" $corner $idle $full $ratio $::env(LIMIT)]
  } else {
    judge 0 idle_power "$corner corner: no full-load power"
  }
}

puts "power check: $failures failed"
exit [expr {$failures > 0}]

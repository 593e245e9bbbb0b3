# Standard-cell power of every bench run on the netlists, by level, against
# the power workload, which must draw the most at each level.
# Environment: RESULTS (lines of scripts/power_level.tcl), RUNS (every run
# expected, each with its log and exit code in FOLDER), PEAK (the power workload's run), TOP_SCOPE and SLICE_SCOPES,
# CORNER, and the estimates that are only printed: SLICE_ESTIMATE (the slice
# flow's power report at its fixed activity) and TOP_ESTIMATE (the report of
# the IR run on the top's floorplan).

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
foreach run $::env(RUNS) {
  set log $::env(FOLDER)/$run.log
  set status none
  if {[file exists $::env(FOLDER)/$run.status]} {
    set reader [open $::env(FOLDER)/$run.status r]
    set status [string trim [read $reader]]
    close $reader
  }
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
  judge [expr {$status eq "0" && $last eq "BENCH PASS" && !$failed}] bench_$run "+test=$run on the netlists: exit $status, last line '$last' ($log)"
}

set corner $::env(CORNER)
array set power {}
if {[file exists $::env(RESULTS)]} {
  set reader [open $::env(RESULTS) r]
  while {[gets $reader line] >= 0} {
    if {[regexp {^power (\S+) \S+ (\S+) corner (\S+) std_mw (\S+) } $line -> run scope line_corner standard]
        && [string is double -strict $standard]} {
      if {$line_corner eq $corner} { set power($run,$scope) $standard }
    } elseif {[string trim $line] ne ""} {
      judge 0 results "unreadable line in $::env(RESULTS): $line"
    }
  }
  close $reader
} else {
  judge 0 results "no results file $::env(RESULTS)"
}

# each run by level: the top's own cells, the six slices and the busiest one
set top_scope $::env(TOP_SCOPE)
set slice_scopes $::env(SLICE_SCOPES)
puts [format "%-14s %10s %14s %22s %12s" run "top mW" "slices mW" "busiest slice mW" "cluster mW"]
foreach run $::env(RUNS) {
  set missing {}
  foreach scope [list $top_scope {*}$slice_scopes] {
    if {![info exists power($run,$scope)]} { lappend missing $scope }
  }
  if {[llength $missing]} {
    judge 0 levels "+test=$run has no $corner figure of [join $missing {, }]"
    continue
  }
  set slices 0.0
  set busiest -1.0
  foreach scope $slice_scopes {
    set slices [expr {$slices + $power($run,$scope)}]
    if {$power($run,$scope) > $busiest} { lassign [list $power($run,$scope) [file tail $scope]] busiest busiest_name }
  }
  set level($run,top) $power($run,$top_scope)
  set level($run,slices) $slices
  set level($run,busiest) $busiest
  puts [format "%-14s %10.3f %14.3f %13.3f %-8s %12.3f" $run $power($run,$top_scope) $slices $busiest $busiest_name \
    [expr {$power($run,$top_scope) + $slices}]]
}

# estimates, for comparison only
set slice_estimate ""
if {[file exists $::env(SLICE_ESTIMATE)]} {
  set reader [open $::env(SLICE_ESTIMATE) r]
  set text [read $reader]
  close $reader
  set slice_estimate 0.0
  foreach group {Sequential Combinational Clock} {
    if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts] && [string is double -strict $watts]} {
      set slice_estimate [expr {$slice_estimate + 1000 * $watts}]
    } else {
      set slice_estimate ""
      break
    }
  }
}
if {$slice_estimate eq ""} {
  judge 0 estimate "no standard-cell power in $::env(SLICE_ESTIMATE)"
} else {
  puts [format "estimate: a slice's standard cells at the fixed activity of the slice flow's IR run: %.3f mW (%s)" \
    $slice_estimate $::env(SLICE_ESTIMATE)]
}
set top_estimate ""
if {[file exists $::env(TOP_ESTIMATE)]} {
  set reader [open $::env(TOP_ESTIMATE) r]
  regexp -line {top cells ([0-9.]+) mW} [read $reader] -> top_estimate
  close $reader
}
if {$top_estimate eq ""} {
  judge 0 estimate "no top cell power in $::env(TOP_ESTIMATE)"
} else {
  puts [format "estimate: the top's cells by cell count before the first power run: %.3f mW (%s)" \
    $top_estimate $::env(TOP_ESTIMATE)]
}

# the power workload against every other run
set peak $::env(PEAK)
foreach {part name} {top "the top's own cells" slices "the six slices" busiest "the busiest slice"} {
  if {![info exists level($peak,$part)]} {
    judge 0 peak_$part "no figure of +test=$peak"
    continue
  }
  set most $peak
  foreach run $::env(RUNS) {
    if {[info exists level($run,$part)] && $level($run,$part) > $level($most,$part)} { set most $run }
  }
  if {$most eq $peak} {
    judge 1 peak_$part [format "+test=%s draws the most in %s, %.3f mW" $peak $name $level($peak,$part)]
  } else {
    judge 0 peak_$part [format "+test=%s draws more in %s than +test=%s: %.3f mW against %.3f mW" \
      $most $name $peak $level($most,$part) $level($peak,$part)]
  }
}

puts "power runs check: $failures failed"
exit [expr {$failures > 0}]

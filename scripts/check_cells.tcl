# Holds a level's SLVT share and starting utilization to the specification.
# Environment: LEVEL, CENSUS (from scripts/cell_census.tcl, with the stages
# "start" and "end"), SLVT_MAX (percent of cells), START_UTIL (percent, or
# empty where the level has no target), UTIL_TOLERANCE (points), and at the
# top SLICE_CENSUS and SLICE_COUNT for the share over the whole cluster.

set failures 0
proc judge {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc read_census {path} {
  set stages {}
  if {![file exists $path]} { return $stages }
  set reader [open $path r]
  while {[gets $reader line] >= 0} {
    if {[regexp {^stage (\S+) (.*)$} $line -> stage fields]} {
      if {[llength $fields] % 2 || ![string is integer -strict [dict get $fields cells]]} { continue }
      dict set stages $stage $fields
    }
  }
  close $reader
  return $stages
}

set level $::env(LEVEL)
set census [read_census $::env(CENSUS)]
set slvt_max $::env(SLVT_MAX)

foreach stage {start end} {
  if {![dict exists $census $stage]} {
    judge 0 census "no $stage stage of $level in $::env(CENSUS)"
  }
}

if {[dict exists $census start]} {
  set start [dict get $census start]
  set util [dict get $start util]
  if {[info exists ::env(START_UTIL)] && $::env(START_UTIL) ne ""} {
    set target $::env(START_UTIL)
    set tolerance $::env(UTIL_TOLERANCE)
    judge [expr {abs($util - $target) <= $tolerance}] start_utilization \
      [format "%.2f%% on %s, target %.1f%% within %.1f points" $util [dict get $start db] $target $tolerance]
  } else {
    puts [format "NOTE start_utilization: %.2f%% on %s, no target at this level" $util [dict get $start db]]
  }
}

if {[dict exists $census end]} {
  set end [dict get $census end]
  set cells [dict get $end cells]
  set slvt [dict get $end slvt]
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  judge [expr {$cells > 0 && $share <= $slvt_max}] slvt \
    [format "%d of %d cells SLVT (%.2f%%, at most %.0f%%) on %s" $slvt $cells $share $slvt_max [dict get $end db]]
  puts [format "NOTE end_utilization: %.2f%% on %s" [dict get $end util] [dict get $end db]]

  # the whole cluster: the top's own cells and every slice's
  if {[info exists ::env(SLICE_CENSUS)] && $::env(SLICE_CENSUS) ne ""} {
    set slice [read_census $::env(SLICE_CENSUS)]
    if {![dict exists $slice end]} {
      judge 0 slvt_cluster "no end stage in $::env(SLICE_CENSUS)"
    } else {
      set copies $::env(SLICE_COUNT)
      set all [expr {$cells + $copies * [dict get $slice end cells]}]
      set all_slvt [expr {$slvt + $copies * [dict get $slice end slvt]}]
      set all_share [expr {100.0 * $all_slvt / $all}]
      judge [expr {$all_share <= $slvt_max}] slvt_cluster \
        [format "%d of %d cells SLVT (%.2f%%, at most %.0f%%), the top's own and %d slices" $all_slvt $all $all_share $slvt_max $copies]
    }
  }
}

puts "cell check of $level: $failures failed"
exit [expr {$failures > 0}]

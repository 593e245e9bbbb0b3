# Static IR drop over both levels, per rail, at 1.25 times the workload's
# power, against the specification's 3%. A cell in a slice sees the slice's
# own drop from its supply pins on top of the top's drop at those pins; a
# cell of the spine sees the top's drop alone.
# Environment: SLICE and TOP (folders of sign-off's ir checks of the slice and
# the top, with a log and a voltage table a rail), SCALE, LIMIT (percent).

set failures 0
proc judge {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

# "Supply voltage   : 7.00e-01 V" of the power rail's log; the ground rail's
# log gives 0, so both rails take the power rail's
proc supply_of {folder} {
  set volts ""
  if {[file exists $folder/VDD.log]} {
    set reader [open $folder/VDD.log r]
    regexp -line {^Supply voltage\s*:\s*(\S+) V} [read $reader] -> volts
    close $reader
  }
  if {![string is double -strict $volts] || $volts <= 0} {
    judge 0 report "no supply voltage in $folder/VDD.log"
    return ""
  }
  return $volts
}

# Worst drop of a rail in percent, and where, over the voltage at every
# instance's supply pin; instances named like $slices count apart as "slices",
# the others as "cells". Fill cells draw nothing and sit on the rails of the
# cells beside them, so they are left out. Returns a dict part -> {percent
# instance}.
proc worst_drops {table rail supply slices} {
  if {$supply eq "" || ![file exists $table]} {
    judge 0 report "no $rail voltages in $table"
    return {}
  }
  set reader [open $table r]
  set header [split [gets $reader] ,]
  set column_instance [lsearch -exact $header Instance]
  set column_voltage [lsearch -exact $header Voltage]
  if {$column_instance < 0 || $column_voltage < 0} {
    close $reader
    judge 0 report "no Instance and Voltage columns in $table"
    return {}
  }
  set worst {}
  set unread 0
  while {[gets $reader line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields $column_voltage]
    if {![string is double -strict $volts]} { incr unread ; continue }
    set name [lindex $fields $column_instance]
    if {[string match FILL_* $name]} continue
    set part [expr {$slices ne "" && [regexp $slices $name] ? "slices" : "cells"}]
    set drop [expr {100.0 * ($rail eq "VDD" ? $supply - $volts : $volts) / $supply}]
    if {![dict exists $worst $part] || $drop > [lindex [dict get $worst $part] 0]} {
      dict set worst $part [list $drop $name]
    }
  }
  close $reader
  if {$unread} { judge 0 report "$unread unreadable lines in $table" }
  return $worst
}

set rails {VDD VSS}
set scale $::env(SCALE)
set limit $::env(LIMIT)
set slice_supply [supply_of $::env(SLICE)]
set top_supply [supply_of $::env(TOP)]

foreach rail $rails {
  set slice [worst_drops $::env(SLICE)/$rail.voltage.csv $rail $slice_supply ""]
  set top [worst_drops $::env(TOP)/$rail.voltage.csv $rail $top_supply {^u_slice\d+$}]
  foreach part {slices cells} {
    if {[llength $top] && ![dict exists $top $part]} {
      judge 0 report "no $rail drop at the [expr {$part eq "cells" ? "spine" : "slices"}] in $::env(TOP)/$rail.voltage.csv"
    }
  }

  if {[dict exists $slice cells] && [dict exists $top slices]} {
    lassign [dict get $slice cells] slice_drop slice_at
    lassign [dict get $top slices] top_drop top_at
    set sum [expr {$scale * ($slice_drop + $top_drop)}]
    judge [expr {$sum <= $limit}] $rail [format "in a slice: %.3f%% (slice, at %s) + %.3f%% (top, at %s) = %.3f%%, times %.2f: %.3f%% (at most %.1f%%)" \
      $slice_drop $slice_at $top_drop $top_at [expr {$slice_drop + $top_drop}] $scale $sum $limit]
  } else {
    judge 0 $rail "in a slice: no drop of both levels"
  }

  if {[dict exists $top cells]} {
    lassign [dict get $top cells] top_drop top_at
    set sum [expr {$scale * $top_drop}]
    judge [expr {$sum <= $limit}] $rail [format "in the spine: %.3f%% (top, at %s), times %.2f: %.3f%% (at most %.1f%%)" \
      $top_drop $top_at $scale $sum $limit]
  } else {
    judge 0 $rail "in the spine: no drop of the top"
  }
}

puts "IR check over both levels: $failures failed"
exit [expr {$failures > 0}]

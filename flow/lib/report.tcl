# Stage reports: a summary table in reports/summary.txt and detail beside it

# Standard cells by flavor, without taps, fill and macros.
proc report_flavors {} {
  array set count {L 0 R 0 SL 0}
  array set area {L 0.0 R 0.0 SL 0.0}
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set vt [kit_flavor [$master getName]]
    if {$vt eq ""} continue
    incr count($vt)
    set area($vt) [expr {$area($vt) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return [list [array get count] [array get area]]
}

proc report_ns {value} {
  if {$value > 1e20 || $value < -1e20} { return "-" }
  return [format %.1f $value]
}

# Figures of one scene, or dashes where the stage does not time it.
proc report_scene_figures {scene timed} {
  if {!$timed} { return [format " %8s %10s %8s %10s" - - - -] }
  return [format " %8s %10s %8s %10s" \
    [report_ns [worst_slack -max -scene $scene]] [report_ns [total_negative_slack -max -scene $scene]] \
    [report_ns [worst_slack -min -scene $scene]] [report_ns [total_negative_slack -min -scene $scene]]]
}

proc report_stage {name {timing 1}} {
  global flow_reports kit_corners
  file mkdir $flow_reports
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  lassign [report_flavors] counts areas
  array set count $counts
  array set area $areas
  set cells [expr {$count(L) + $count(R) + $count(SL)}]
  set cell_area [expr {$area(L) + $area(R) + $area(SL)}]
  set slvt [expr {$cells ? 100.0 * $count(SL) / $cells : 0.0}]

  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}] }
    if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} { set tap_area [expr {$tap_area + $size}] }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

  # One row a stage: cells, area, utilization, SLVT share, then setup and
  # hold at each corner, functional mode first. The functional columns keep
  # the corners' bare names.
  set modes func
  if {[info exists ::flow_modes]} { set modes $::flow_modes }
  set line [format "%-12s %7d %9.1f %6.1f%% %5.1f%%" $name $cells $cell_area $utilization $slvt]
  set head [format "%-12s %7s %9s %7s %6s" stage cells area_um2 util slvt]
  set scenes {}
  foreach mode {func shift} {
    foreach corner $kit_corners {
      set scene [flow_scene $mode $corner]
      append head [format " %8s %10s %8s %10s" wns_$scene tns_$scene hold_$scene htns_$scene]
      append line [report_scene_figures $scene [expr {$timing && $mode in $modes}]]
      if {$timing && $mode in $modes} { lappend scenes $scene }
    }
  }
  set summary $flow_reports/summary.txt
  set rows {}
  if {[file exists $summary]} {
    set channel [open $summary r]
    foreach row [lrange [split [string trimright [read $channel] "\n"] "\n"] 1 end] {
      if {[lindex $row 0] ne $name} { lappend rows $row }
    }
    close $channel
  }
  lappend rows $line
  set channel [open $summary w]
  puts $channel $head
  foreach row [lsort -index 0 $rows] { puts $channel $row }
  close $channel
  puts "report_stage: $line"

  set detail $flow_reports/$name.rpt
  report_design_area > $detail
  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded >> $detail
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded >> $detail
  }
  if {$timing} { report_check_types -violators >> $detail }
}

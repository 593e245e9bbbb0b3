# Cells by threshold flavor and utilization of one stage database.
# Environment: DB, STAGE (its name in the census), OUT (census file, one line
# a stage is added).

source flow/lib/kit.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

array set count {L 0 R 0 SL 0}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER"} continue
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set vt [kit_flavor [$master getName]]
  if {$vt eq ""} {
    lappend other [$master getName]
    continue
  }
  incr count($vt)
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $other]} { error "cell_census: cells of no flavor: [lrange [lsort -unique $other] 0 4]" }

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set writer [open $::env(OUT) a]
puts $writer [format "stage %s cells %d slvt %d lvt %d rvt %d cell_um2 %.1f tap_um2 %.1f macro_um2 %.1f core_um2 %.1f util %.2f db %s" \
  $::env(STAGE) $cells $count(SL) $count(L) $count(R) $cell_area $tap_area $macro_area $core_area $utilization $::env(DB)]
close $writer
puts [format "cell_census: %s %d cells, %.2f%% SLVT, utilization %.2f%%" $::env(STAGE) $cells \
  [expr {$cells ? 100.0 * $count(SL) / $cells : 0}] $utilization]

# Leakage of a level's spare cells against all of its standard cells, at the
# typical and slow corners, on its final database.
# Environment: LEVEL, DB, OUT (results, a line a corner).

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

kit_read_libs $block_macros {typical slow}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $block_sdc

set spares [get_cells spare_*]
if {![llength $spares]} { error "spare_power: no spare cells in $::env(DB)" }

set writer [open $::env(OUT) w]
foreach corner {typical slow} {
  with_output_to_variable text { report_power -corner $corner -instances $spares -digits 6 }
  set spare_leakage 0.0
  set rows 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+spare_\S+$} $line -> internal switching leakage total]} {
      set spare_leakage [expr {$spare_leakage + $leakage}]
      incr rows
    }
  }
  if {$rows != [llength $spares]} { error "spare_power: $rows rows for [llength $spares] spare cells at $corner" }
  with_output_to_variable text { report_power -corner $corner -digits 6 }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> total_leakage]} { error "spare_power: no Total row at $corner" }
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> macro_leakage]} { error "spare_power: no Macro row at $corner" }
  set standard [expr {$total_leakage - $macro_leakage}]
  puts $writer [format "spare_leakage %s %s cells %d spare_uw %.3f standard_uw %.3f share_pct %.3f" $::env(LEVEL) $corner \
    $rows [expr {1e6 * $spare_leakage}] [expr {1e6 * $standard}] [expr {100.0 * $spare_leakage / $standard}]]
}
close $writer

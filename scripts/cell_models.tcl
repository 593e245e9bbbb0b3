# Kit cell models in every threshold flavor, for gate-level simulation.
# Usage: tclsh scripts/cell_models.tcl OUTPUT
#
# The kit ships behavioral models of its RVT cells only. The L and SL cells
# behave alike, so each model is repeated under their names in a run-time
# copy; the UDPs are guarded by the kit's own defines and stay single.

if {[llength $argv] != 1} { error "usage: cell_models.tcl OUTPUT" }
set output [lindex $argv 0]
set folder $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

set sources [lsort [glob -nocomplain $folder/asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $sources] == 0} { error "cell_models: no RVT models in $folder" }

file mkdir [file dirname $output]
set writer [open $output.tmp w]
puts $writer "// Run-time copy of the kit's cell models with L and SL names; written by scripts/cell_models.tcl"
set modules 0
foreach source $sources {
  set reader [open $source r]
  set text [read $reader]
  close $reader
  set count [regexp -all -line {^\s*module\s+\w+_ASAP7_75t_R\s*\(} $text]
  if {$count == 0} { error "cell_models: no cell module in $source" }
  foreach flavor {R L SL} {
    puts $writer "// $flavor flavor from [file tail $source]"
    puts $writer [string map [list _ASAP7_75t_R _ASAP7_75t_$flavor] $text]
    incr modules $count
  }
}
close $writer
file rename -force $output.tmp $output
puts "cell_models: $modules cell models from [llength $sources] files in $output"

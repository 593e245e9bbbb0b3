# Synthesis of one level with gatesyn (gatesyn tools/synth.tcl)
#
# Environment: LEVEL, RTL_FILELIST, SYNTH_SDC, SYNTH_NETLIST, SYNTH_REPORTS,
# FLOW_THREADS, FLOW_HOME.

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

set level   $::env(LEVEL)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)

# libraries: slow corner, all three flavors, memories last
foreach lib [kit_cell_libs slow] { read_liberty $lib }
foreach macro $block_macros {
  set lib [kit_macro_lib $macro]
  if {$lib ne ""} { read_liberty $lib }
}
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs] { read_lef $lef }
foreach macro $block_macros { read_lef [kit_macro_lef $macro] }
flow_source $kit_rc

set_dont_use [kit_dont_use synthesis $block_clock_gate]
# Half the usual price of the leakiest flavor, so that SLVT serves the late
# paths (the share stays far under the specification's 28%), and 5% of path
# delay kept for what layout loses beyond the constraints' own derates.
set_layout_estimate -figures {leak_price 0.02 derate 0.05}

# registers stay as written, in their own polarity, for the checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# instantiated gates stay; enables of four or more bits get one more
set_clock_gating -cells $block_clock_gate -min_bits 4

# sources
source flow/lib/filelist.tcl
set sources [filelist_read $::env(RTL_FILELIST)]
if {![llength $sources]} { error "synth: $::env(RTL_FILELIST) lists no source" }

set boxes {}
foreach macro $block_macros { lappend boxes -blackbox $macro }
read_rtl -top $level {*}$boxes {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival (at_mean_arrival),
# which an ideal clock models; gatesyn would otherwise move the ports by its
# estimate of the tree.
set_clock_latency 0 [all_clocks]

synthesize -effort medium

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt

# cell count and area by threshold flavor
array set count {L 0 R 0 SL 0 other 0}
array set area  {L 0.0 R 0.0 SL 0.0 other 0.0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set vt [kit_flavor $master]
  if {$vt eq ""} { set vt other }
  incr count($vt)
  # a black box without timing view has no area
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} { set area($vt) [expr {$area($vt) + $cell_area}] }
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
set channel [open $reports/synth_flavors.txt w]
puts $channel [format "%-6s %8s %10s %7s" flavor cells area_um2 share]
foreach vt {L R SL other} {
  set share [expr {$total ? 100.0 * $count($vt) / $total : 0.0}]
  puts $channel [format "%-6s %8d %10.1f %6.1f%%" $vt $count($vt) $area($vt) $share]
}
close $channel

write_netlist $netlist

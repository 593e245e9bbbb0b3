# Static IR drop on the block with its clock tree, at the typical corner, fed
# at its supply pins, with the memories at their specified power. The run
# fails where a rail drops more than the level's limit.

file delete -force $flow_reports/ir.rpt $flow_reports/ir_drop.txt
set supply_volts 0.7
kit_read_libs $block_macros typical
read_db $flow_build/5_cts.odb
flow_constraints 1
estimate_parasitics -placement

# peak workload: data toggles in a fifth of the cycles, clocks run ungated
set_power_activity -global -activity $block_peak_activity
set_power_activity -input -activity $block_peak_activity
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_macro_power $master]
  }
}
report_power > $flow_reports/ir_power.rpt

set channel [open $flow_reports/ir_drop.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typical -source_type STRAPS \
    -voltage_file $flow_reports/ir_$net.csv -error_file $flow_reports/ir_$net.err
  set worst 0.0
  set reader [open $flow_reports/ir_$net.csv r]
  gets $reader
  while {[gets $reader line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} { set worst $drop }
  }
  close $reader
  puts $channel [format "%s worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}] $supply_volts]
}
close $channel

set limits signoff/$block_top.limits.toml
set channel [open $limits r]
set found [regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read $channel] -> limit]
close $channel
if {!$found} { error "ir: no ir_drop_pct in $limits" }
set reader [open $flow_reports/ir_drop.txt r]
set misses {}
foreach line [split [read $reader] "\n"] {
  if {[regexp {^(\S+) worst drop .*, ([0-9.]+)% of} $line -> net percent] && $percent > $limit} {
    lappend misses "$net $percent%"
  }
}
close $reader
if {[llength $misses]} { error "ir: over the limit of $limit%: [join $misses {, }]" }
file copy -force $flow_reports/ir_drop.txt $flow_reports/ir.rpt
puts "ir: both rails within $limit%"

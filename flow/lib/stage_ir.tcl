# Static IR drop on the block with its clock tree, at the typical corner, fed
# at its supply pins, with the memories at their specified power

set reports $flow_reports
if {[info exists ::env(IR_REPORTS)]} { set reports $::env(IR_REPORTS) }
file mkdir $reports
file delete -force $reports/ir.rpt $reports/ir_drop.txt
set supply_volts 0.7
kit_read_libs $block_macros typical
read_db $flow_build/5_cts.odb
flow_constraints 1
estimate_parasitics -placement

# the level's share of the specification's drop, at the workload's power
set limits signoff/$block_top.limits.toml
set channel [open $limits r]
set found [regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read $channel] -> limit]
close $channel
if {!$found} { error "ir: no ir_drop_pct in $limits" }
set scale 1.25

# Workload power: sign-off measures it on the level's bench run
# +test=workload at the typical corner, the corner of this run, and its
# record keeps the figure.
set record runs/signoff.csv
if {[info exists ::env(IR_RECORD)]} { set record $::env(IR_RECORD) }
set channel [open $record r]
set found [regexp -line "^$block_top,power_mw,(\[0-9.eE+-\]+)\\s*$" [read $channel] -> workload_mw]
close $channel
if {!$found || ![string is double -strict $workload_mw] || $workload_mw <= 0} {
  error "ir: no power_mw of $block_top in $record"
}

# memories
set memory_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_macro_power $master]} {
    set watts [dict get $block_macro_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set memory_mw [expr {$memory_mw + 1000 * $watts}]
  }
}

# worst drop of each rail in mV, for the powers set at the time
proc solve_rails {reports tag supply_volts} {
  set worst {}
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner typical -source_type STRAPS \
      -voltage_file $reports/ir_${tag}_$net.csv -error_file $reports/ir_${tag}_$net.err
    set drop -1.0
    set reader [open $reports/ir_${tag}_$net.csv r]
    gets $reader
    while {[gets $reader line] >= 0} {
      set volts [lindex [split $line ,] end]
      if {![string is double -strict $volts]} { error "ir: unreadable line in $reports/ir_${tag}_$net.csv: $line" }
      set here [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
      if {$here > $drop} { set drop $here }
    }
    close $reader
    if {$drop < 0} { error "ir: no voltages in $reports/ir_${tag}_$net.csv" }
    dict set worst $net [expr {1000 * $drop}]
  }
  return $worst
}

# Margin run: every net toggles in a fifth of the cycles and the clocks run
# ungated. That is no workload of the design, so its drop is only reported.
set_power_activity -global -activity $block_peak_activity
set_power_activity -input -activity $block_peak_activity
report_power > $reports/ir_power.rpt
set corner [sta::cmd_corner]
set cells {}
set estimate_mw 0.0
foreach inst [get_cells *] {
  if {[dict exists $block_macro_power [get_property $inst ref_name]]} continue
  set watts [lindex [sta::instance_power $inst $corner] end]
  lappend cells [get_full_name $inst] $watts
  set estimate_mw [expr {$estimate_mw + 1000 * $watts}]
}
set margin [solve_rails $reports margin $supply_volts]

# Workload run: the standard cells keep the margin run's spread, scaled so
# that the level draws the workload's power with the memories at theirs.
set cell_scale [expr {($workload_mw - $memory_mw) / $estimate_mw}]
if {$cell_scale <= 0} { error "ir: the memories' $memory_mw mW exceed the workload's $workload_mw mW" }
foreach {name watts} $cells {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $cell_scale}]
}
set workload [solve_rails $reports workload $supply_volts]

# report
set channel [open $reports/ir_drop.txt w]
puts $channel [format "%s static drop at the typical corner, %.2f V, fed at the supply straps" $block_top $supply_volts]
puts $channel [format "workload power %.3f mW: power_mw of %s in %s (sign-off's power check on +test=workload, typical corner)" \
  $workload_mw $block_top $record]
puts $channel [format "scaled: memories %.3f mW at their specified power, standard cells %.3f mW, %.4f times their power at activity %.2f" \
  $memory_mw [expr {$workload_mw - $memory_mw}] $cell_scale $block_peak_activity]
set misses {}
foreach net {VDD VSS} {
  set millivolts [dict get $workload $net]
  set percent [expr {100 * $millivolts / 1000 / $supply_volts}]
  set verdict [expr {$scale * $percent <= $scale * $limit ? "within" : "over"}]
  if {$verdict eq "over"} { lappend misses [format "%s %.3f%%" $net [expr {$scale * $percent}]] }
  puts $channel [format "%s workload drop %.2f mV, %.3f%% of %.2f V; times %.2f: %.3f%%, %s the share of %.3f%% (%.1f%% at the workload's power)" \
    $net $millivolts $percent $supply_volts $scale [expr {$scale * $percent}] $verdict [expr {$scale * $limit}] $limit]
}
puts $channel [format "margin, judged against nothing: activity %.2f on every net with the clocks ungated, %.3f mW with the memories" \
  $block_peak_activity [expr {$estimate_mw + $memory_mw}]]
foreach net {VDD VSS} {
  set millivolts [dict get $margin $net]
  puts $channel [format "%s margin drop %.2f mV, %.3f%% of %.2f V" $net $millivolts [expr {100 * $millivolts / 1000 / $supply_volts}] $supply_volts]
}
close $channel

set reader [open $reports/ir_drop.txt r]
puts [read $reader]
close $reader
if {[llength $misses]} { error "ir: over the share of [expr {$scale * $limit}]% at $scale times the workload's power: [join $misses {, }]" }
file copy -force $reports/ir_drop.txt $reports/ir.rpt
puts "ir: both rails within the share at $scale times the workload's power"

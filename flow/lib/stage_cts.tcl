# Clock tree, then the constraints of both modes against its latencies, and
# repair

flow_load $flow_build/4_place.odb
flow_constraints
flow_layers
flow_dont_use

estimate_parasitics -placement
source flow/$::env(LEVEL)/clock.tcl
# cells that the level's clock script made by hand join the supply nets
global_connect
detailed_placement

# Port budgets now count from the registers' mean clock arrival. Repair
# times shift mode beside the functional one from here on, so that hold at
# the resets and scan inputs is repaired against scan_clk too.
flow_constraints 1 {func shift}
estimate_parasitics -placement
repair_timing -setup -setup_margin $block_setup_margin
report_checks -path_delay min -group_path_count 3000 -format end > $flow_reports/5_cts_hold_before.rpt
report_checks -path_delay min -format full_clock_expanded >> $flow_reports/5_cts_hold_before.rpt
flow_repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $flow_reports/5_cts_skew.rpt
report_stage 5_cts
flow_save 5_cts

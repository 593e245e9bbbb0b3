# Timing of the final database as sign-off times it: the extraction of the
# timing stage, and each mode's constraints as resolved at each corner

source flow/lib/timing.tcl

flow_load $flow_build/6_final.odb
flow_resolved_constraints $flow_build/timing_6_final
read_spef $flow_build/6_final.spef
report_stage 6_final

# worst hold ends of every scene, one line an end
set channel [open $flow_reports/6_final_hold_ends.rpt w]
foreach mode {func shift} {
  foreach corner $kit_corners {
    set scene [flow_scene $mode $corner]
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      puts $channel [format "%s\t%s\t%.2f" $scene [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
    }
  }
}
close $channel

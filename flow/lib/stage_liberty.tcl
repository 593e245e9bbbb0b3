# Timing view of the level at one corner, for the level above. Each corner
# has a session of its own: with several loaded, every view would get the
# slow corner's clock-to-output.

set corner $::env(CORNER)
kit_read_libs $block_macros $corner
read_db $flow_build/6_final.odb
flow_view_constraints $flow_build/views
read_spef -corner $corner $flow_build/6_final_$corner.spef

report_checks -path_delay max -format full_clock_expanded > $flow_reports/liberty_$corner.rpt
report_checks -path_delay min -format full_clock_expanded >> $flow_reports/liberty_$corner.rpt
write_timing_model -corner $corner -library_name ${block_top}_$corner $flow_build/${block_top}_$corner.lib.tmp
file rename -force $flow_build/${block_top}_$corner.lib.tmp $flow_build/${block_top}_$corner.lib

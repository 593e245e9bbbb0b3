# Final netlists of a level for the hand-off: one with the physical-only
# cells (fill, taps, decaps) and the supply connections, one without them

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set out $::env(OUT)
flow_load $flow_build/6_final.odb

# physical-only masters that the layout holds
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
      || $name eq $kit_tap || $name in $kit_fill_cells || [string match DECAP* $name]} {
    dict incr physical $name
  }
}
dict for {name count} $physical { puts "handoff_netlists: $count $name" }

write_verilog -include_pwr_gnd $out/${block_top}_with_physical.v.tmp
write_verilog -remove_cells [dict keys $physical] $out/${block_top}_no_physical.v.tmp
file rename -force $out/${block_top}_with_physical.v.tmp $out/${block_top}_with_physical.v
file rename -force $out/${block_top}_no_physical.v.tmp $out/${block_top}_no_physical.v

# Abstract of the level for the one above: outline, pins and blockages from
# the floorplan with its grid

flow_load $flow_build/3_pdn.odb
write_abstract_lef -bloat_occupied_layers $flow_build/$block_top.lef.tmp
file rename -force $flow_build/$block_top.lef.tmp $flow_build/$block_top.lef

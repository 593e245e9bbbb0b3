# Abstract of the level for the one above: outline, pins and blockages from
# the final database

flow_load $flow_build/6_final.odb
write_abstract_lef -bloat_occupied_layers $flow_build/$block_top.lef.tmp
file rename -force $flow_build/$block_top.lef.tmp $flow_build/$block_top.lef

# Picture of the placed layout, read back from the DEF

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs] { read_lef $lef }
foreach macro $block_macros { read_lef [kit_macro_lef $macro] }
read_def build/$::env(LEVEL)/4_place.def

save_image -width 1200 doc/images/$::env(LEVEL)_placed.png

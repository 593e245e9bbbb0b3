# Picture of the placed or the final layout, read back from its DEF

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs] { read_lef $lef }
foreach macro $block_macros { read_lef [kit_macro_lef $macro] }
set stage 4_place
set name placed
if {[info exists ::env(IMAGE_STAGE)]} { lassign [list $::env(IMAGE_STAGE) routed] stage name }
read_def build/$::env(LEVEL)/$stage.def

# layers that a level's grid would cover its cells with
set options {}
if {[info exists block_image_hidden_layers]} {
  foreach layer $block_image_hidden_layers { lappend options -display_option [list Layers/$layer false] }
}
save_image -width 1200 {*}$options doc/images/$::env(LEVEL)_$name.png

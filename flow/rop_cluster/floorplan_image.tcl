# Picture of the rop_cluster floorplan with its grid: the slices, the spine's
# M5 and M6 straps, the slices' M6 supply pins, the M9 straps and the pins.
#
# Environment: DEF, SLICE_LEF and IMAGE.

source flow/lib/kit.tcl

read_lef -tech $kit_tech_lef
foreach lef [kit_cell_lefs] { read_lef -library $lef }
read_lef -library $::env(SLICE_LEF)
read_def $::env(DEF)

set options {}
foreach layer {M1 M2 M3 M4 M7 M8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$options $::env(IMAGE)

# rop_cluster power grid
#
# The supply enters at bumps on M9. M8 and M9 carry power alone, so they are
# as wide and dense as the deck allows: 1.5 um straps at the 1.0 um spacing
# that long M8 and M9 edges need, ten pairs to a bump pitch. M7 straps every
# 1.08 um take it down onto the slices' M6 pins. In the spine, M6 and M5
# straps feed the cell rails; M6 stays sparse, since the spine's bus needs its
# tracks, and M5 takes the stock pitch.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The bumps are centred on the die, ten M9 strap pitches apart, so every bump
# centre lies on the die's middle line modulo the strap pitch. The M9 straps
# stand a quarter pitch off that line, so that each pad sits midway between a
# VDD and a VSS strap and covers three of its own net. The first strap may lie
# in the margin left of the core, so the offset is taken below zero.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m9_pitch 5.0
set m9_offset [expr {([[$block getDieArea] xCenter] - [[$block getCoreArea] xMin]) / double($units) - $m9_pitch / 4}]
set m9_offset [expr {$m9_offset - ceil($m9_offset / $m9_pitch) * $m9_pitch}]

# The port buffer rows at the channel's mouth lie between two M5 strap pairs
# of the stock pitch, so one more pair runs across the rows. Shifting every
# pair instead put one over the east slices' resolved-beat pins, where the
# router then left 57 M2 violations among the slew buffers there.
set m5_pair [expr {0.12 + 0.072 + 0.12}]
set port_region [$block findRegion south_ports]
if {$port_region eq "NULL"} { error "pdn: no region south_ports" }
set mouth [lindex [$port_region getBoundaries] 0]
set mouth_middle [expr {([$mouth xMin] + [$mouth xMax]) / 2.0}]
set mouth_offset [expr {round(1000 * (($mouth_middle - [[$block getCoreArea] xMin]) / double($units) - $m5_pair / 2)) / 1000.0}]
set core_width [expr {[[$block getCoreArea] dx] / double($units)}]

# cluster
define_pdn_grid -name cluster -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width -offset $mouth_offset
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5 \
  -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid cluster -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0 \
  -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid cluster -layer M9 -width 1.5 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset \
  -extend_to_boundary -allow_out_of_core

# Above M6 the deck wants wider via spacing than pdngen's own arrays give.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cluster -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Slices: vias only, from the cluster's M7 straps onto their M6 pins. The halo
# keeps the M5 and M6 straps 2 um off the slices' pin edges.
define_pdn_grid -name slices -macro -cells $block_slice -voltage_domains Core -halo 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen


# Deliberate test damage: one spare island taken out of a placed level, its
# cells and tie nets, for the floorplan check.
read_db $::env(DB)
set block [ord::get_db_block]
set island $::env(ISLAND)

# the islands are dont_touch, which forbids taking them apart
set cells {}
set nets {}
foreach inst [$block getInsts] {
  if {[regexp "^spare_${island}_" [$inst getName]]} { lappend cells $inst }
}
foreach net [$block getNets] {
  if {[regexp "^spare_${island}_" [$net getName]]} { lappend nets $net }
}
if {![llength $cells]} { error "spares_damage: no island $island" }
foreach object [concat $cells $nets] { $object setDoNotTouch 0 }
foreach inst $cells { odb::dbInst_destroy $inst }
foreach net $nets { odb::dbNet_destroy $net }
puts "spares_damage: island $island taken out, [llength $cells] cells and [llength $nets] nets"

write_db $::env(DAMAGED)

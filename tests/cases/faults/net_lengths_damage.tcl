# Deliberate test damage of a routed database for the net-length report: the
# first routed signal net by name loses its route to one M3 segment with a
# virtual wire after it, a gap in the metal.
read_db $::env(DB)
set block [ord::get_db_block]

set names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { lappend names [$net getName] }
}
if {![llength $names]} { error "net_lengths_damage: no routed signal net" }
set net [$block findNet [lindex [lsort $names] 0]]

set box [[$net getWire] getBBox]
set layer [[[ord::get_db] getTech] findLayer M3]
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [$box xMin] [$box yMin]
set junction [$encoder addPoint [$box xMin] [expr {[$box yMin] + 1000}]]
$encoder newPathVirtualWire $junction $layer ROUTED
$encoder addPoint [expr {[$box xMin] + 1000}] [expr {[$box yMin] + 1000}]
$encoder end
puts "net_lengths_damage: [$net getName] takes a virtual wire"

write_db $::env(DAMAGED)

# Deliberate test damage of a routed slice for the clock check: the clock pin
# of one scan flop is disconnected, so that the flop has no clock arrival.
read_db $::env(DB)
set block [ord::get_db_block]

# first flop by name whose name needs no escapes, for a plain name in the log
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![regexp {[][\\]} $name]} { lappend flops $name }
}
if {![llength $flops]} { error "clock_damage: no scan flop with a plain name" }
set flop [$block findInst [lindex [lsort $flops] 0]]

set pin [$flop findITerm CLK]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "clock_damage: [$flop getName] has no connected CLK pin" }
set net [[$pin getNet] getName]
$pin disconnect
puts "clock_damage: [$flop getName]/CLK taken off $net"

write_db $::env(DAMAGED)

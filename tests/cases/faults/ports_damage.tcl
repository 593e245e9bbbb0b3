# Damage for the port check: the first south input's buffer moved 100 um up

read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [[$port getBBox] yMax] > [$core yMin]} continue
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  lassign [$buffer getLocation] x y
  $buffer setPlacementStatus PLACED
  $buffer setLocation $x [expr {$y + 100 * $units}]
  puts "ports_damage: [$buffer getName] of [$port getName] moved 100 um up"
  break
}
write_db $::env(DAMAGED)

# Deliberate test damage of slice databases for the cell check: at the
# floorplan a fifth of the standard cells are removed, and in the routed
# layout every second cell takes its SLVT twin. Spare cells are dont_touch and
# are left as they are.
read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

set index 0
set changed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[$inst isDoNotTouch]} continue
  incr index
  if {$::env(DAMAGE) eq "start" && $index % 5 == 0} {
    odb::dbInst_destroy $inst
    incr changed
  } elseif {$::env(DAMAGE) eq "end" && $index % 2 == 0} {
    set twin [$db findMaster [regsub {_(L|R)$} [$master getName] _SL]]
    if {$twin ne "NULL" && $twin ne $master} {
      $inst swapMaster $twin
      incr changed
    }
  }
}
puts "cells_damage: $changed cells changed ($::env(DAMAGE))"
write_db $::env(DAMAGED)

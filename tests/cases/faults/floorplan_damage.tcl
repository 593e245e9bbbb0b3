# Deliberate test damage: a placed slice with one memory turned outward, one
# pin moved to the west edge and one scan chain cut, for the floorplan check.
read_db $::env(DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set pin [lindex [[$block findBTerm "res_valid"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {[[$block getDieArea] yMax] / 2}] 100 [expr {[[$block getDieArea] yMax] / 2 + 100}]

set out [[$block findBTerm "scan_out\[3\]"] getNet]
foreach iterm [$out getITerms] {
  if {[$iterm isOutputSignal]} { $iterm disconnect }
}

write_db $::env(DAMAGED)

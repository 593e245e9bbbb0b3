# Deliberate test damage of the routed top for the cell-kind count: one repair
# buffer is renamed to a name that no step of the flow gives.
read_db $::env(DB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[regexp {^rebuffer\d+$} [$inst getName]]} { lappend names [$inst getName] }
}
if {![llength $names]} { error "cell_kinds_damage: no repair buffer named rebuffer*" }
set buffer [$block findInst [lindex [lsort $names] 0]]
$buffer rename spare_buffer_0
puts "cell_kinds_damage: [lindex [lsort $names] 0] renamed spare_buffer_0"

write_db $::env(DAMAGED)

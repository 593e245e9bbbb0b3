# Netlist of a layout database for the equivalence check, and a copy with
# its lockup latches bridged. Environment: DB, NETLIST, CHECK_NETLIST and,
# where the level has them, LOCKUP_CELL.

read_db $::env(DB)
set block [ord::get_db_block]

# physical-only cells: fill, taps, end caps, antenna diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] || [string match COVER* $type]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST).tmp
file rename -force $::env(NETLIST).tmp $::env(NETLIST)

# Lockup latches only retime the shift path between partitions, and the
# check holds the scan enable low, so each one is bridged: its loads move to
# the net on its data input. Synthesis never chooses this cell, so every
# instance comes from scan insertion.
set bridged 0
if {[info exists ::env(LOCKUP_CELL)] && $::env(LOCKUP_CELL) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LOCKUP_CELL)} continue
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$data eq "NULL" || $output eq "NULL"} { error "equiv_netlist: [$inst getName] is not connected" }
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $data
    }
    foreach port [$output getBTerms] {
      $port disconnect
      $port connect $data
    }
    odb::dbNet_destroy $output
    incr bridged
  }
}
puts "equiv_netlist: $bridged lockup latches bridged"

write_verilog -remove_cells $physical $::env(CHECK_NETLIST).tmp
file rename -force $::env(CHECK_NETLIST).tmp $::env(CHECK_NETLIST)
puts "equiv_netlist: $::env(NETLIST) and $::env(CHECK_NETLIST) from $::env(DB)"

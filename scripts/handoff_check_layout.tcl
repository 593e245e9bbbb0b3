# The hand-off abstract and timing views of a level, read back by the layout
# tool; a read that fails or finds no cell of the level's name fails

source flow/lib/kit.tcl

set level $::env(LEVEL)
set lef $::env(LEF)
set libs $::env(LIBS)
set failed 0

read_lef -tech $kit_tech_lef
foreach file [kit_cell_lefs] { read_lef -library $file }
if {[catch {read_lef -library $lef} message]} {
  puts "FAIL lef $lef: $message"
  incr failed
} elseif {[set master [[ord::get_db] findMaster $level]] eq "NULL"} {
  puts "FAIL lef $lef: no macro $level"
  incr failed
} else {
  set pins [llength [$master getMTerms]]
  puts "PASS lef $lef: macro $level, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, $pins pins"
}

foreach file $libs {
  set name [file rootname [file tail $file]]
  if {[catch {read_liberty $file} message]} {
    puts "FAIL liberty $file: $message"
    incr failed
  } elseif {![llength [get_lib_cells -quiet $name/$level]]} {
    puts "FAIL liberty $file: no cell $level in library $name"
    incr failed
  } else {
    puts "PASS liberty $file: cell $name/$level, [llength [get_lib_pins -quiet $name/$level/*]] pins"
  }
}
exit [expr {$failed ? 1 : 0}]

# A mode's constraints at one corner with the port budgets' reference
# registers resolved, as an SDC that names them, and the parasitics that go
# with it, in the timer that sign-off runs. The session has that corner
# alone, with the parasitics read before the constraints, so that the
# reference is the register nearest the mean of that corner on extracted
# wires, as sign-off picks it.
# Environment: LEVEL, DEF (a stage's DEF), MODE, CORNER, SPEF (read, or
# written by extraction when EXTRACT is 1), OUT (the resolved SDC).

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
set out $::env(OUT)
set spef $::env(SPEF)
set def $::env(DEF)
if {![file readable $def]} {
  puts "FAIL resolve: no readable $def"
  exit 1
}

kit_read_lefs $block_macros
read_def $def

# The clock gates' arcs to GCLK hold only while ENA or SE is 1, so with the
# scan enable held at 1 this timer passes no edge through them and most
# registers would have no arrival. The session reads copies without that
# condition, as the level's other timers see the gates.
set copies $flow_build/resolve_libs
file mkdir $copies
define_corners $corner
foreach lib [kit_cell_libs $corner] {
  if {[file extension $lib] eq ".lib" && [string match *SEQ* [file tail $lib]]} {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {$count == 0} {
      puts "FAIL resolve: $lib has no clock gate arc with an enable condition"
      exit 1
    }
    # sessions of the same corner run side by side
    set lib $copies/[file tail $lib]
    set channel [open $lib.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $lib.[pid] $lib
  }
  read_liberty -corner $corner $lib
}
foreach macro $block_macros {
  set lib [kit_macro_lib $macro $corner]
  if {$lib ne ""} { read_liberty -corner $corner $lib }
}

# Extraction with the kit's via resistances, which the database from the DEF
# lacks; the kit's resistance script gives them in kohm.
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  set vias 0
  set channel [open $kit_platform/setRC.tcl r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
      incr vias
    }
  }
  close $channel
  if {$vias == 0} {
    puts "FAIL resolve: no via resistance in $kit_platform/setRC.tcl"
    exit 1
  }
  extract_parasitics -ext_model_file $kit_rcx
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc [flow_mode_sdc $::env(MODE)]
write_sdc $out.tmp
file rename -force $out.tmp $out
puts "resolve: $::env(MODE) at $corner written to $out"

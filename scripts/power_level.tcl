# Power of one level's standard cells from a value dump of the cluster bench.
# Environment: LEVEL, DB, SPEF (parasitics of that database, or empty),
# VCD, SCOPES (instances of the level in the dump, each given its own
# activity in turn), RUN (name of the bench run), BEGIN_PS and END_PS (the
# window in the dump, or empty for all of it), CORNERS (the kit's corners to
# report, typical when empty), OUT (results, a line a scope and corner),
# and VCD_NETS, VCD_BEGIN and VCD_END, the options of the layout tool's
# read_vcd that give a net's activity to all of its pins and bound the window.

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

# The activity carries no delay, so one dump serves every corner.
set corners typical
if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] ne ""} { set corners $::env(CORNERS) }
kit_read_libs $block_macros $corners
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $block_sdc
# parasitics extracted from the routing, else estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1 ; break }
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {$routed} {
  error "power_level: $::env(DB) is routed, but no parasitics were extracted from it"
} else {
  source $kit_rc
  estimate_parasitics -placement
}

# The dump names nets, not pins.
set options $::env(VCD_NETS)
if {$::env(BEGIN_PS) ne ""} { lappend options $::env(VCD_BEGIN) $::env(BEGIN_PS) }
if {$::env(END_PS) ne ""} { lappend options $::env(VCD_END) $::env(END_PS) }

set folder [file dirname $::env(OUT)]
foreach scope $::env(SCOPES) {
  set tag [string map {/ .} $scope]
  read_vcd -scope $scope {*}$options $::env(VCD)

  set annotation $folder/$::env(RUN).$tag.annotation.txt
  tee -file $annotation -quiet "report_activity_annotation"
  set reader [open $annotation r]
  set text [read $reader]
  close $reader
  if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    error "power_level: no annotation counts for $scope in $annotation"
  }

  foreach corner $corners {
    set report $folder/$::env(RUN).$tag.$corner.power.txt
    report_power -corner $corner -digits 4 > $report
    set reader [open $report r]
    set text [read $reader]
    close $reader
    set groups {}
    set leakages {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
      if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $text -> leakage watts]
          || ![string is double -strict $watts] || ![string is double -strict $leakage]} {
        error "power_level: no $group row in $report"
      }
      dict set groups $group [expr {1000.0 * $watts}]
      dict set leakages $group [expr {1000.0 * $leakage}]
    }
    set standard 0.0
    set standard_leakage 0.0
    foreach group {Sequential Combinational Clock} {
      set standard [expr {$standard + [dict get $groups $group]}]
      set standard_leakage [expr {$standard_leakage + [dict get $leakages $group]}]
    }

    set writer [open $::env(OUT) a]
    puts $writer [format "power %s %s %s corner %s std_mw %.4f leakage_mw %.4f sequential_mw %.4f combinational_mw %.4f clock_mw %.4f macro_mw %.4f total_mw %.4f annotated %d unannotated %d" \
      $::env(RUN) $::env(LEVEL) $scope $corner $standard $standard_leakage [dict get $groups Sequential] \
      [dict get $groups Combinational] [dict get $groups Clock] [dict get $groups Macro] [dict get $groups Total] \
      $annotated $unannotated]
    close $writer
    puts [format "power_level: %s %s %s corner %.3f mW of standard cells" $::env(RUN) $scope $corner $standard]
  }
}

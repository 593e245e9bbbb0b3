# Holds the last database of a level's flow to what CI requires of it.
# Environment: LEVEL, STAGE (the stage's database name, e.g. 4_place), ROUTED
# (1 once detailed routing ran), and CHECK_SDC or CHECK_SHIFT_SDC to judge
# other functional or shift constraints.

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl
if {[info exists ::env(CHECK_SDC)]} { set block_sdc $::env(CHECK_SDC) }
if {[info exists ::env(CHECK_SHIFT_SDC)]} { set block_shift_sdc $::env(CHECK_SHIFT_SDC) }

set level $::env(LEVEL)
set stage $::env(STAGE)
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

set failures 0
proc judge {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

# rows of signoff/pending that name this level
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending r]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match "$level:*" $key]} { lappend pending $key }
  }
  close $channel
}
proc listed {pattern} {
  foreach key $::pending {
    if {[string match $pattern $key] || [string match $key $pattern]} { return 1 }
  }
  return 0
}

# Constraints of both modes are read afresh, with every warning kept, so
# that a name that matches nothing shows. A routed stage with a timing
# folder is timed as the flow times it from the ECO rounds on: sign-off's
# extraction, and each mode's constraints as resolved at each corner.
flow_load $flow_build/$stage.odb
set log $flow_build/check_flow_sdc.log
set tree_built [expr {$stage ne "4_place" && $stage ne "2_floorplan"}]
set timing $flow_build/timing_$stage
set resolved [expr {$routed && [file exists $timing/done] && ![info exists ::env(CHECK_SDC)]
  && ![info exists ::env(CHECK_SHIFT_SDC)]}]
if {$resolved} {
  source flow/lib/timing.tcl
  tee -file $log -quiet "flow_resolved_constraints $timing"
} else {
  tee -file $log -quiet "flow_constraints $tree_built {func shift}"
}
set channel [open $log r]
set sdc_text [read $channel]
close $channel
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matched? nothing|matches no)} $sdc_text]
judge [expr {$unmatched == 0}] sdc "$unmatched constraint lines match nothing"

# unconstrained endpoints
set log $flow_build/check_flow_setup.log
tee -file $log -quiet "check_setup -verbose -unconstrained_endpoints"
set channel [open $log r]
set setup_text [read $channel]
close $channel
# The timer also lists input ports that drive nothing (reserved bits), which
# end no path; those count apart, as unread inputs.
set unconstrained 0
set unread 0
set block [ord::get_db_block]
set listing 0
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
    set listing 0
    continue
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
    incr unread
  } else {
    incr unconstrained
  }
}
if {[regexp {(\d+) unconstrained endpoint} $setup_text -> count] && $count != $unconstrained + $unread} {
  judge 0 constrained "the timer counts $count unconstrained endpoints, and its list holds [expr {$unconstrained + $unread}]"
}
judge [expr {$unconstrained == 0}] constrained "$unconstrained unconstrained endpoints, beside $unread input ports that drive nothing"

# macros: inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {![string match {[PFL]*} [$inst getPlacementStatus]]} { lappend illegal "[$inst getName] not placed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
judge [expr {[llength $illegal] == 0}] macros "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 3]"

# every supply pin on its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} { incr loose }
  }
}
judge [expr {$loose == 0}] supply "$loose supply pins on no net"

# routes, router violations and slack once detailed routing ran
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  judge [expr {$unrouted == 0 || [listed "$level:routing:opens"]}] routing "$unrouted signal nets without wires"

  set report $flow_reports/6_route_drc.rpt
  set markers -1
  if {[file exists $report]} {
    set channel [open $report r]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  judge [expr {$markers == 0 || ($markers > 0 && [listed "$level:routing:*"])}] router_violations "$markers router violations"
}

# Slack as the flow reported it at every stage, both modes at each corner.
# The checked stage is judged.
set summary $flow_reports/summary.txt
set row {}
set head {}
if {[file exists $summary]} {
  set channel [open $summary r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set head [lindex $lines 0]
  puts "flow figures: $head"
  foreach line [lrange $lines 1 end] {
    if {[lindex $line 0] eq $stage} { set row $line }
    puts "flow figures: $line"
  }
}
judge [expr {[llength $row] > 0 && [llength $row] == [llength $head]}] summary "row of $stage in $summary"
foreach mode {func shift} {
  foreach corner $kit_corners {
    set scene [flow_scene $mode $corner]
    foreach {column kind} [list wns_$scene setup hold_$scene hold] {
      set index [lsearch -exact $head $column]
      set value [expr {$index >= 0 ? [lindex $row $index] : ""}]
      if {![string is double -strict $value]} {
        judge 0 flow_${kind}_${mode}_$corner "no $column figure for $stage"
        continue
      }
      judge [expr {$value >= 0 || [listed "$level:slack:$kind/*"]}] flow_${kind}_${mode}_$corner \
        "worst $kind slack $value ps in the flow's report"
    }
  }
}

# The database timed here with the constraints read above, both modes at each
# corner: on extracted wires once routed, else on placement estimates.
if {$resolved} {
  read_spef $timing/extracted.spef
  set wires "sign-off's extraction"
} elseif {$routed} {
  extract_parasitics -ext_model_file $kit_rcx
  write_spef $flow_build/check_flow.spef
  read_spef $flow_build/check_flow.spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
foreach mode {func shift} {
  foreach corner $kit_corners {
    set scene [flow_scene $mode $corner]
    foreach {kind side} {setup max hold min} {
      set value [worst_slack -$side -scene $scene]
      if {$value > 1e20 || $value < -1e20} {
        judge 0 ${kind}_${mode}_$corner "no $kind check timed in $mode at $corner"
        continue
      }
      set end ""
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} { set end " at [get_full_name [get_property [lindex $paths 0] endpoint]]" }
      judge [expr {$value >= 0 || [listed "$level:slack:$kind/*"]}] ${kind}_${mode}_$corner \
        [format "worst %s slack %.1f ps%s on %s, constraints %s" $kind $value $end $wires [expr {$resolved ? "$timing/${mode}_$corner.sdc" : [flow_mode_sdc $mode]}]]
    }
  }
}

puts "flow check of $level $stage: $failures failed"
if {$failures > 0} { exit 1 }
exit 0

# The worst hold ends of a final database as the flow's timing reads them,
# split into launch clock, data path and capture clock, for comparison with
# sign-off's reports.
# Environment: LEVEL, SCENES (scenes to report), COUNT (ends a scene), OUT
# (folder of the results), ORDER, RESOLVED, ENDS, PARASITICS (how the extracted file is read:
# "flow", once for every scene as the final stage reads it, or "scene", once
# for each scene), SPEF (default the final stage's file), LOADED (corners
# that the session loads, default both).

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/scan_gates.tcl
source flow/lib/report.tcl
source flow/lib/timing.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set out $::env(OUT)
set count $::env(COUNT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$flow_build/6_final.spef"}]
set parasitics $::env(PARASITICS)
if {$parasitics ni {flow scene}} {
  puts "FAIL hold correlation: PARASITICS is $parasitics, not flow or scene"
  exit 1
}
foreach file [list $flow_build/6_final.odb $spef] {
  if {![file readable $file]} {
    puts "FAIL hold correlation: no readable $file"
    exit 1
  }
}
file mkdir $out

# session as the final stage builds it, or with fewer corners loaded
if {[info exists ::env(LOADED)]} { set kit_corners $::env(LOADED) }
kit_read_libs $block_macros
read_db $flow_build/6_final.odb

# With ORDER "spef_first" the parasitics are read before the constraints too,
# so that the port budgets' reference register is chosen on extracted wires.
set order [expr {[info exists ::env(ORDER)] ? $::env(ORDER) : "constraints_first"}]
if {$order ni {constraints_first spef_first}} {
  puts "FAIL hold correlation: ORDER is $order"
  exit 1
}
if {$order eq "spef_first"} { read_spef $spef }

# With RESOLVED (a folder), each mode reads its constraints at each corner
# with the reference registers resolved (RESOLVED/MODE_CORNER.sdc, from
# the flow's timing stage) in place of the level's. With one corner loaded
# the session is that of resolve_sdc.tcl's check; with both, every scene has
# a mode of its own, as the flow's routed stages time them.
if {[info exists ::env(RESOLVED)]} {
  if {[llength $kit_corners] == 1} {
    set block_sdc $::env(RESOLVED)/func_$kit_corners.sdc
    set block_shift_sdc $::env(RESOLVED)/shift_$kit_corners.sdc
    foreach file [list $block_sdc $block_shift_sdc] {
      if {![file readable $file]} {
        puts "FAIL hold correlation: no readable $file"
        exit 1
      }
    }
    flow_constraints 1 {func shift}
  } else {
    flow_resolved_constraints $::env(RESOLVED)
  }
} else {
  flow_constraints 1 {func shift}
}

if {$parasitics eq "flow"} {
  read_spef $spef
} else {
  foreach scene [concat $kit_corners [lmap corner $kit_corners { flow_scene shift $corner }]] {
    read_spef -corner $scene $spef
  }
}

# one line an end: slack, then the parts of the check, in ps
proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }

# With ENDS (a folder), each scene's ends are those listed in ENDS/SCENE.ends,
# one pin a line, such as sign-off's worst; otherwise the scene's worst.
foreach scene $::env(SCENES) {
  if {[info exists ::env(ENDS)]} {
    set channel [open $::env(ENDS)/$scene.ends r]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    set ends {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts "FAIL hold correlation: $scene end $name is no pin of the design"
        exit 1
      }
      set found [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1 -endpoint_path_count 1]
      if {[llength $found] != 1} {
        puts "FAIL hold correlation: $scene end $name has no hold check"
        exit 1
      }
      lappend ends [lindex $found 0]
    }
  } else {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] < $count} {
      puts "FAIL hold correlation: $scene has [llength $ends] hold ends, not $count"
      exit 1
    }
    set ends [lrange $ends 0 [expr {$count - 1}]]
  }

  set channel [open $out/$scene.tsv w]
  puts $channel [join {endpoint startpoint slack launch_clock data_path data_arrival capture_clock crpr uncertainty_and_hold required} "\t"]
  foreach end $ends {
    set points [$end points]
    set launch [[lindex $points 0] arrival]
    set start [get_full_name [[lindex $points 0] pin]]
    set arrival [$end data_arrival_time]
    set capture [$end target_clk_arrival]
    set crpr [$end check_crpr]
    set required [$end data_required_time]
    set margin [expr {$required - $capture - $crpr}]
    puts $channel [join [list [get_full_name [$end pin]] $start [ps [$end slack]] [ps $launch] \
      [ps [expr {$arrival - $launch}]] [ps $arrival] [ps $capture] [ps $crpr] [ps $margin] [ps $required]] "\t"]
  }
  close $channel
  puts "hold correlation: $scene worst [ps [lindex [lsort -real [lmap end $ends { $end slack }]] 0]] ps over [llength $ends] ends in $out/$scene.tsv"
}

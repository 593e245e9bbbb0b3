# Steps that every layout stage shares

set flow_build build/$::env(LEVEL)
set flow_reports $flow_build/reports

# microns to database units
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Read a stage's database, or the netlist for the first stage, with the
# libraries of both corners.
proc flow_load {from} {
  global block_macros block_top
  if {[file extension $from] eq ".v"} {
    kit_read_lefs $block_macros
    kit_read_libs $block_macros
    read_verilog $from
    link_design $block_top
  } else {
    kit_read_libs $block_macros
    read_db $from
  }
}

# Functional constraints and wire values. The shift paths need hold repair
# too, so the flow frees the scan enable, which the functional constraints
# hold at 0 and sign-off's shift mode at 1. With shift among the modes, the
# shift constraints are timed beside the functional ones, each at both corners.
proc flow_constraints {{tree_built 0} {modes func}} {
  global block_sdc block_scan_enable kit_rc block_hold_inputs flow_modes
  # The first mode named replaces the session's default one and drops its
  # constraints, so the functional mode is named before its file is read.
  if {"shift" in $modes} { set_mode func }
  set ::clock_tree_built $tree_built
  read_sdc $block_sdc
  unset_case_analysis [get_ports $block_scan_enable]
  flow_close_scan_output_gates
  # A level whose other modes give the inputs less time outside than the
  # functional one names the clock and that least delay, and hold at the
  # inputs is repaired against it.
  if {[info exists block_hold_inputs]} {
    lassign $block_hold_inputs clock delay
    set_input_delay {*}[at_mean_arrival $clock] -min $delay [all_inputs -no_clocks]
  }
  # The enable is static while the flops capture or shift and changes only
  # between the two, so its own paths get two core cycles; otherwise repair
  # rebuilds its tree for a speed that no mode asks for. Both count in cycles
  # of the launching clock, so that a slower capturing clock (a divided one)
  # keeps its hold check at the launching edge.
  set_multicycle_path 2 -setup -start -from [get_ports $block_scan_enable]
  set_multicycle_path 1 -hold -start -from [get_ports $block_scan_enable]
  set flow_modes func
  if {"shift" in $modes} { flow_shift_constraints $tree_built }
  source $kit_rc
  # The platform prices clock wires at 51 ohm/um; the tree runs on M4 to M6,
  # and M5 has 19.
  set_wire_rc -clock -layer M5
}

# Shift mode as sign-off times it, in scenes of its own at both corners. The
# scenes exist before the file is read, since its port delays count from the
# registers' mean clock arrival in the mode's own scenes. Commands go back to
# the functional mode afterwards.
proc flow_shift_constraints {tree_built} {
  global kit_corners block_macros flow_modes flow_shift_scenes
  set_mode shift
  foreach corner $kit_corners {
    set scene [flow_scene shift $corner]
    if {[info exists flow_shift_scenes] && $scene in $flow_shift_scenes} continue
    set libs [kit_cell_libs $corner]
    foreach macro $block_macros {
      set lib [kit_macro_lib $macro $corner]
      if {$lib ne ""} { lappend libs $lib }
    }
    define_scene $scene -mode shift -liberty $libs
    lappend flow_shift_scenes $scene
  }
  set ::clock_tree_built $tree_built
  read_sdc [flow_mode_sdc shift]
  set_mode func
  lappend flow_modes shift
}

proc flow_mode_sdc {mode} {
  global block_sdc block_top block_shift_sdc
  if {$mode eq "func"} { return $block_sdc }
  if {$mode eq "shift" && [info exists block_shift_sdc]} { return $block_shift_sdc }
  return constraints/$block_top.$mode.sdc
}

# The functional scenes keep the corners' own names.
proc flow_scene {mode corner} {
  if {$mode eq "func"} { return $corner }
  return ${mode}_$corner
}

# The scan enable is left free in the flow, so that shift paths get hold
# repair, but the gates on a level's scan outputs stay closed, as they are in
# the functional mode, where the constraints hold the enable at 0.
proc flow_close_scan_output_gates {} {
  global block_scan_output_gates
  if {![info exists block_scan_output_gates]} return
  set enables [get_pins -quiet $block_scan_output_gates/B]
  if {[llength $enables]} { set_case_analysis 0 $enables }
}

# Constraints of a timing view for the level above. The view's copy of the
# constraints has no set_driving_cell, since the clock port's driver would
# be counted into every arc. The scan enable is free, as in the flow, so
# that the view has the shift paths' arcs too.
proc flow_view_constraints {folder} {
  global block_sdc block_scan_enable kit_rc
  file mkdir $folder
  set copy $folder/[file rootname [file tail $block_sdc]].view.sdc
  set reader [open $block_sdc r]
  set lines [split [read $reader] "\n"]
  close $reader
  set kept {}
  set dropping 0
  foreach line $lines {
    if {!$dropping && [regexp {^\s*set_driving_cell\s} $line]} { set dropping 1 }
    if {$dropping} {
      set dropping [regexp {\\$} $line]
      continue
    }
    lappend kept $line
  }
  set writer [open $copy w]
  puts $writer [join $kept "\n"]
  close $writer

  set ::clock_tree_built 1
  read_sdc $copy
  unset_case_analysis [get_ports $block_scan_enable]
  flow_close_scan_output_gates
  source $kit_rc
}

# routing layers, once the floorplan has tracks
proc flow_layers {} {
  global block_signal_layers block_clock_layers
  set_routing_layers -signal $block_signal_layers -clock $block_clock_layers
}

proc flow_dont_use {} {
  global kit_hold_cells
  set_dont_use [kit_dont_use layout]
  # delay cells serve hold repair at the memories' inputs
  if {![flow_hold_cells_hold_only]} { unset_dont_use $kit_hold_cells }
}

# A level may keep the delay cells out of every step but hold repair, since
# setup and design repair otherwise take them as their weakest buffers.
proc flow_hold_cells_hold_only {} {
  global block_hold_cells_hold_only
  return [expr {[info exists block_hold_cells_hold_only] && $block_hold_cells_hold_only}]
}

# A level may give hold repair options of the router's own (tools/README.rst),
# and a stage more options of its own.
proc flow_repair_hold {args} {
  global kit_hold_cells block_hold_margin
  if {[flow_hold_cells_hold_only]} { unset_dont_use $kit_hold_cells }
  set options [expr {[info exists ::env(PNR_HOLD_OPTIONS)] ? $::env(PNR_HOLD_OPTIONS) : ""}]
  repair_timing -hold -hold_margin $block_hold_margin {*}$options {*}$args
  if {[flow_hold_cells_hold_only]} { set_dont_use $kit_hold_cells }
}

proc flow_save {name} {
  global flow_build
  write_db $flow_build/$name.odb.tmp
  write_def $flow_build/$name.def
  file rename -force $flow_build/$name.odb.tmp $flow_build/$name.odb
}

# A level may hold each input's buffer at its port, so that the port's
# driver sees a short wire. The placer pulls such buffers toward their loads,
# which at a port facing a slice leaves the whole wire to the outside driver.
# Each buffer goes to the legal site nearest its pin and is then held there.
proc flow_hold_input_buffers {clock_port} {
  global block_hold_input_buffers
  if {![info exists block_hold_input_buffers] || !$block_hold_input_buffers} return
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set held {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || [$port getName] eq $clock_port} continue
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} continue
    set box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    lappend held $buffer
  }
  detailed_placement
  # Setup repair otherwise takes such a buffer out and puts its own at the
  # loads (run cluster-route-22), so the port's net is left alone too.
  foreach buffer $held {
    $buffer setPlacementStatus FIRM
    [[$buffer findITerm A] getNet] setDoNotTouch 1
  }
  puts "flow: [llength $held] input buffers held at their ports"
}

# A level may fence rows near a group of pins (a group named after its
# region); the cell that drives or takes each port whose pin lies below the
# core joins it, unless the floorplan has put it in already.
proc flow_group_port_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup south_ports]
  if {$group eq "NULL"} return
  set core [$block getCoreArea]
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [[$port getBBox] yMax] > [$core yMin]} continue
    set net [$port getNet]
    if {$net eq "NULL"} { error "flow: port [$port getName] is not connected" }
    # tied outputs have no cell of their own
    if {[llength [$net getITerms]] != 1} {
      lappend unbuffered [$port getName]
      continue
    }
    set cell [[lindex [$net getITerms] 0] getInst]
    if {[$cell getGroup] eq "NULL"} { $group addInst $cell }
    incr count
  }
  puts "flow: $count port cells fenced to the rows of group [$group getName]"
  if {[info exists unbuffered]} { puts "flow: no cell of its own on [llength $unbuffered] ports: $unbuffered" }
}

# Put a buffer on every port but the clock, also on inputs that case analysis
# holds, which buffer_ports passes over. Tied outputs do not switch and stay.
proc flow_buffer_ports {buffer_cell clock_port} {
  buffer_ports -inputs -outputs -buffer_cell $buffer_cell
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || [$port getName] eq $clock_port} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer_$count -net_name port_net_$count
    incr count
  }
  puts "flow_buffer_ports: $count ports buffered by hand"
}

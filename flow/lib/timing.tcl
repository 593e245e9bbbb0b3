# Constraints of the routed stages as sign-off's timer resolves them on the
# extracted wires (resolve.tcl), one file for each mode and corner: the
# port budgets' reference register differs by corner, so every scene has a
# mode of its own. The scan enable is free and the scan output gates closed,
# as in flow_constraints. Shift mode's own scenes give the inputs their least
# time outside, so no scene needs the level's hold input delay.
proc flow_resolved_constraints {folder} {
  global kit_corners block_macros block_scan_enable kit_rc flow_modes
  foreach mode {func shift} {
    foreach corner $kit_corners {
      set name ${mode}_$corner
      set file $folder/$name.sdc
      if {![file readable $file]} { error "flow: no resolved constraints $file" }
      set libs [kit_cell_libs $corner]
      foreach macro $block_macros {
        set lib [kit_macro_lib $macro $corner]
        if {$lib ne ""} { lappend libs $lib }
      }
      set_mode $name
      define_scene [flow_scene $mode $corner] -mode $name -liberty $libs
      set ::clock_tree_built 1
      read_sdc $file
      unset_case_analysis [get_ports $block_scan_enable]
      flow_close_scan_output_gates
      set_multicycle_path 2 -setup -start -from [get_ports $block_scan_enable]
      set_multicycle_path 1 -hold -start -from [get_ports $block_scan_enable]
      source $kit_rc
      set_wire_rc -clock -layer M5
    }
  }
  set flow_modes {func shift}
}

# Ends that hold repair leaves under the margin (RSZ-0064) because the cell
# it would add sits on a net shared with an end short of setup. Such an end
# gets a cell of its own beside its pin, the first of the list (by delay) that
# brings it to the margin while its own setup keeps the given margin;
# otherwise none.
proc flow_mend_hold {cells setup_margin} {
  global block_hold_margin kit_hold_cells
  unset_dont_use $kit_hold_cells
  set mended 0
  set left 0
  # ends by name: each edit leaves the paths found before it stale
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $block_hold_margin -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [$path pin]]
    if {$name ni $names} { lappend names $name }
  }
  foreach name $names {
    set pin [get_pins $name]
    set before [flow_pin_slack $pin min]
    if {$before >= $block_hold_margin} continue
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set place [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set done 0

    foreach cell $cells {
      set inst [insert_buffer -buffer_cell $cell -load_pins $pin -location $place \
        -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended]
      set hold [flow_pin_slack $pin min]
      set setup [flow_pin_slack $pin max]
      if {$hold >= $block_hold_margin && $setup >= $setup_margin} {
        puts [format "eco: %s from %.2f to %.2f ps of hold with %s, setup %.2f ps" $name $before $hold $cell $setup]
        incr mended
        set done 1
        break
      }
      puts [format "eco: %s with %s would read %.2f ps of hold and %.2f ps of setup" $name $cell $hold $setup]
      # take the cell out again
      set inner [get_nets -of_objects $pin]
      disconnect_pin $inner $pin
      connect_pin $net $pin
      delete_instance $inst
      delete_net $inner
    }
    if {!$done} {
      puts [format "eco: %s keeps %.2f ps of hold" $name $before]
      incr left
    }
  }
  if {[flow_hold_cells_hold_only]} { set_dont_use $kit_hold_cells }
  puts "eco: $mended hold ends mended with a cell at their pin, $left left"
}

# worst slack at a pin over every scene and clock, in ps
proc flow_pin_slack {pin side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

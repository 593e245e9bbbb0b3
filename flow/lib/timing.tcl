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

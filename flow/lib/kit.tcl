# ASAP7 kit: files, corners and cell choices

set kit_platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  $kit_platform/lib/NLDM
set kit_lef_dir  $kit_platform/lef
set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_site     asap7sc7p5t
set kit_tap      TAPCELL_ASAP7_75t_R
set kit_rc       $kit_platform/setRC.tcl
set kit_rcx      $kit_platform/rcx_patterns.rules
set kit_tracks   $kit_platform/openRoad/make_tracks.tcl

# final layout: fill of every flavor, since each row gap takes the implant
# of its neighbours, and no decaps, whose M1 can break spacing to routed
# wires; the stream's layer map
set kit_fill_cells {}
foreach suffix {L R SL} {
  lappend kit_fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
set kit_gds_dir    $kit_platform/gds
set kit_layer_map  $kit_platform/KLayout/asap7.lyt

# SRAM views without power tables, made by flow/lib/strip_power.tcl
set kit_views build/views

# corners by Liberty tag
set kit_corners {slow fast}
array set kit_corner_tag {slow SS fast FF typical TT}

# threshold flavors by cell suffix
array set kit_vt_suffix {LVT L RVT R SLVT SL}
set kit_vts {LVT RVT SLVT}

proc kit_cell_libs {corner} {
  global kit_lib_dir kit_corner_tag kit_vts
  set tag $kit_corner_tag($corner)
  set files {}
  foreach vt $kit_vts {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
      if {[llength $found] != 1} { error "kit: no single $group $vt $tag library of $release in $kit_lib_dir" }
      lappend files {*}$found
    }
  }
  return $files
}

proc kit_cell_lefs {} {
  global kit_lef_dir kit_vts kit_vt_suffix
  set files {}
  foreach vt $kit_vts {
    lappend files $kit_lef_dir/asap7sc7p5t_28_$kit_vt_suffix($vt)_1x_220121a.lef
  }
  return $files
}

# A hardened partition of the project has its abstract and timing views in
# its own build folder; the kit's memories come from the platform.
proc kit_macro_lef {macro} {
  global kit_lef_dir
  if {[file exists build/$macro/$macro.lef]} { return build/$macro/$macro.lef }
  return $kit_lef_dir/$macro.lef
}

# Cell layouts by flavor. The kit's memories have none and stay black boxes
# in the GDS; a partition of the project has its own.
proc kit_cell_gds {} {
  global kit_gds_dir kit_vts kit_vt_suffix
  set files {}
  foreach vt $kit_vts {
    lappend files $kit_gds_dir/asap7sc7p5t_28_$kit_vt_suffix($vt)_220121a.gds
  }
  return $files
}
set kit_gds_black_boxes {fakeram* fakeregfile*}

proc kit_macro_gds {macro} {
  if {[file exists build/$macro/6_final.gds]} { return build/$macro/6_final.gds }
  return ""
}

# The memories' views are typical only; every corner reads the same file.
# A partition of the project whose views are not written yet gives "", and
# the level above runs with it untimed, as a black box with its abstract.
proc kit_macro_lib {macro {corner slow}} {
  global kit_views
  foreach file [list build/$macro/${macro}_$corner.lib $kit_views/$macro.lib] {
    if {[file exists $file]} { return $file }
  }
  if {[file exists build/$macro/$macro.lef]} {
    puts "kit: WARNING no timing view of $macro for $corner yet; paths into and out of it are not timed"
    return ""
  }
  error "kit: no timing view of $macro for $corner; make views or the partition's views"
}

# Cells that no step may choose. Synthesis maps to plain flops that have a scan
# twin; the layout steps add scan flops themselves and size them later.
set kit_dont_use_common {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*DC*
}
set kit_hold_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}

proc kit_dont_use {step {gate ""}} {
  global kit_dont_use_common
  set cells $kit_dont_use_common
  if {$step eq "synthesis"} {
    lappend cells SDF*
    foreach vt {L R SL} {
      foreach size {1 2 3 4 5} {
        set cell ICGx${size}_ASAP7_75t_$vt
        if {$cell ne $gate} { lappend cells $cell }
      }
    }
  }
  return $cells
}

# Scan twin of a plain flop: same drive, same flavor.
proc kit_scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc kit_flavor {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { return $vt }
  return ""
}

# Layout session: technology, cells, macros and both corners.
proc kit_read_lefs {macros} {
  global kit_tech_lef
  read_lef -tech $kit_tech_lef
  foreach lef [kit_cell_lefs] { read_lef -library $lef }
  foreach macro $macros { read_lef -library [kit_macro_lef $macro] }
}

proc kit_read_libs {macros {corners ""}} {
  global kit_corners
  if {$corners eq ""} { set corners $kit_corners }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_cell_libs $corner] { read_liberty -corner $corner $lib }
    foreach macro $macros {
      set lib [kit_macro_lib $macro $corner]
      if {$lib ne ""} { read_liberty -corner $corner $lib }
    }
  }
}

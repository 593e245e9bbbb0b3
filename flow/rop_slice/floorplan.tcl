# rop_slice floorplan
#
# The memories form a U open toward the spine. Each long edge holds two color
# banks at the far (bottom) end, pins facing inward, and the four depth banks
# stand between them along the bottom edge in back-to-back pairs, so that
# every pin edge faces one of three channels:
#
#   | C0 C1 > | chL | < D0 | D1 > | chC | < D2 | D3 > | chR | < C3 C2 |
#
# Lanes 0 and 3 share the outer channels with their color banks. Lanes 1 and
# 2 meet in the middle channel, below the resolve logic, and their color banks
# take the upper halves of the columns. All signal ports are on the top edge,
# which faces the spine.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The core and the macros start on a grid that holds the sites (0.054 um) and
# the M3 and M5 tracks in x, and the rows (0.27 um) and the memories' M4 pins
# on M4 tracks in y.
set x_grid 0.432
set y_grid 2.16
proc snap {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# core size from the netlist, with each flop counted as the scan twin that
# replaces it once the floorplan stands
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [kit_scan_twin [$master getName]]
  if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $block_utilization}]
set core_width [snap_up [expr {sqrt($core_area / $block_aspect)}] $x_grid]
set core_height [snap_up [expr {$core_width * $block_aspect}] $y_grid]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um from the netlist" $cell_area $macro_area $core_width $core_height]

# The top is built around the outline of the frozen netlist, so a later
# netlist keeps that core. The floorplan check holds its utilization.
if {[info exists block_core_size]} {
  lassign $block_core_size core_width core_height
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "floorplan: frozen core %.3f x %.3f um, %.1f%% utilization" $core_width $core_height $utilization]
}

set margin $block_core_space
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_tracks

# memories by master name and lane index
proc lane_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> lane]} { error "floorplan: no lane index in [$inst getName]" }
    dict set found $lane $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} { error "floorplan: $master lanes [dict keys $found], not 0 to 3" }
  return $found
}
set color [lane_macros fakeram_256x64]
set depth [lane_macros fakeregfile_128x64]

# A vertical track that crosses the pin edge of a memory with dense pins (the
# depth banks', 0.144 um apart) draws the router into stacked vias that short.
# Such a bank moves by whole sites until no M3 or M5 track crosses its pins,
# and an M5 keep-out along the pin edge holds the M5 track beside it free, so
# that the router leaves the pins on M4. The color banks' pins, 0.288 um
# apart, leave room for the vias.
proc pin_edge {master orient} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set low ""
  set high ""
  set centers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [expr {double([$box xMin]) / $units}]
        set x1 [expr {double([$box xMax]) / $units}]
        if {$low eq "" || $x0 < $low} { set low $x0 }
        if {$high eq "" || $x1 > $high} { set high $x1 }
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set centers [lsort -integer $centers]
  set pitch ""
  foreach a [lrange $centers 0 end-1] b [lrange $centers 1 end] {
    set gap [expr {double($b - $a) / $units}]
    if {$pitch eq "" || $gap < $pitch} { set pitch $gap }
  }
  if {$orient eq "MY"} { return [list [expr {$width - $high}] [expr {$width - $low}] $pitch] }
  return [list $low $high $pitch]
}

proc clear_of_tracks {x edge} {
  lassign $edge low high pitch
  if {$pitch >= 0.2} { return $x }
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set candidate [expr {$x + $step * 0.054}]
    set crossed 0
    foreach {offset track} {0.009 0.036 0.012 0.048} {
      set first [expr {ceil(($candidate + $low - $offset) / $track)}]
      if {$offset + $first * $track <= $candidate + $high} { set crossed 1 }
    }
    if {!$crossed} { return $candidate }
  }
  error "floorplan: no place near $x keeps the pins clear of the tracks"
}

proc place_bank {inst x y orient} {
  set block [ord::get_db_block]
  set edge [pin_edge [$inst getMaster] $orient]
  set x [clear_of_tracks $x $edge]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  if {[lindex $edge 2] < 0.2} {
    set m5 [[ord::get_db_tech] findLayer M5]
    if {$orient eq "MY"} {
      odb::dbObstruction_create $block $m5 [expr {[$box xMax] - [um 0.06]}] [$box yMin] [expr {[$box xMax] + [um 0.15]}] [$box yMax]
    } else {
      odb::dbObstruction_create $block $m5 [expr {[$box xMin] - [um 0.15]}] [$box yMin] [expr {[$box xMin] + [um 0.06]}] [$box yMax]
    }
  }
  return $x
}

set color_master [[dict get $color 0] getMaster]
set depth_master [[dict get $depth 0] getMaster]
set color_width [expr {double([$color_master getWidth]) / $units}]
set color_height [expr {double([$color_master getHeight]) / $units}]
set depth_width [expr {double([$depth_master getWidth]) / $units}]
set depth_pitch [snap_up $depth_width $x_grid]

set left $margin
set bottom $margin
set right [snap [expr {$margin + $core_width - $color_width}] $x_grid]
set upper [snap_up [expr {$bottom + $color_height}] $y_grid]

# color columns, mirrored on the left so that the pins face inward
place_bank [dict get $color 0] $left $bottom MY
place_bank [dict get $color 1] $left $upper MY
place_bank [dict get $color 3] $right $bottom R0
place_bank [dict get $color 2] $right $upper R0

# depth banks: three channels of equal width between the columns
set inner [expr {$right - ($left + $color_width) - 4 * $depth_pitch}]
set channel [snap [expr {$inner / 3.0}] $x_grid]
set x0 [snap_up [expr {$left + $color_width + $channel}] $x_grid]
set x2 [snap [expr {$right - $channel - 2 * $depth_pitch}] $x_grid]
set x0 [place_bank [dict get $depth 0] $x0 $bottom R0]
place_bank [dict get $depth 1] [expr {$x0 + $depth_pitch}] $bottom MY
set x2 [place_bank [dict get $depth 2] $x2 $bottom R0]
place_bank [dict get $depth 3] [expr {$x2 + $depth_pitch}] $bottom MY
puts [format "floorplan: channels %.3f, %.3f and %.3f um" \
  [expr {$x0 - $left - $color_width}] [expr {$x2 - $x0 - 2 * $depth_pitch}] [expr {$right - $x2 - 2 * $depth_pitch}]]

# ports on the top edge, west to east by interface, the clock in the middle
proc port_names {pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} { lappend names [$port getName] }
  }
  return [lsort -dictionary $names]
}
# The reset sits beside the clock, because it also opens the root gate, whose
# clock arrives a whole tree ahead of the registers' mean.
set west {}
foreach pattern {req_* in_* cfg_* stat_* test_mode scan_en scan_in* scan_out* rst_n} {
  lappend west {*}[port_names $pattern]
}
set east [port_names res_*]
set placed [llength [concat $west $east $block_clock_port]]
set signals 0
foreach port [$block getBTerms] { if {[$port getSigType] eq "SIGNAL"} { incr signals } }
if {$placed != $signals} { error "floorplan: $placed of $signals signal ports have a place on the edge" }

# Pins alternate between M3 and M5, each on its own layer's tracks.
set pin_length 0.36
set die_top [expr {$die_height - $pin_length / 2}]
set clock_x [snap [expr {$die_width / 2.0}] $x_grid]
set keepout 1.08
array set track_pitch {M3 0.036 M5 0.048}
array set track_offset {M3 0.009 M5 0.012}
array set pin_width {M3 0.018 M5 0.024}
proc place_edge_pins {names from to} {
  global track_pitch track_offset pin_width pin_length die_top block_pin_layers
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $block_pin_layers [expr {$i % 2}]]
    set x [expr {$from + $i * $step}]
    set x [expr {round(($x - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer) + $track_offset($layer)}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $die_top] \
      -pin_size [list $pin_width($layer) $pin_length] -force_to_die_boundary
  }
}
place_edge_pins $west [expr {$margin + 0.5}] [expr {$clock_x - $keepout}]
place_edge_pins $east [expr {$clock_x + $keepout}] [expr {$die_width - $margin - 0.5}]
place_pin -pin_name $block_clock_port -layer M5 -location [list [expr {$clock_x + 0.012}] $die_top] \
  -pin_size [list 0.024 $pin_length] -force_to_die_boundary

# Taps. Rows under 14 um beside a memory would get none, so they are removed.
tapcell -distance $block_tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $block_macro_halo -halo_width_y $block_macro_halo -row_min_width $block_min_channel

# root clock gate at the clock entry, on the top row below the clock pin; it
# is the gate on the clock port that drives the most pins
set clock_net [[$block findBTerm $block_clock_port] getNet]
set root_gate ""
set root_fanout 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$fanout > $root_fanout} {
    set root_gate $inst
    set root_fanout $fanout
  }
}
if {$root_gate eq ""} { error "floorplan: no clock gate on $block_clock_port" }
set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} { set top_row $row }
}
set row_y [[$top_row getBBox] yMin]
$root_gate setLocationOrient [$top_row getOrient]
set gate_x [um [snap $clock_x 0.054]]
set gate_width [[$root_gate getMaster] getWidth]
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {$inst eq $root_gate || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == $row_y && [$box xMax] > $gate_x && [$box xMin] < $gate_x + $gate_width} {
      set gate_x [$box xMax]
      set moved 1
    }
  }
}
$root_gate setLocation $gate_x $row_y
$root_gate setPlacementStatus FIRM
puts "floorplan: root clock gate [$root_gate getName] at the clock entry"


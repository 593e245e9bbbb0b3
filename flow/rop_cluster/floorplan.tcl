# rop_cluster floorplan
#
# Two rows of three slices with the spine between them:
#
#   | u_slice3 | u_slice4 | u_slice5 |   mirrored, pins face down
#   |============ spine =============|   top cells
#   | u_slice0 | u_slice1 | u_slice2 |   pins face up
#              ^ port buffer rows
#
# Fragment and request pins are on the west edge at the spine, resolved beats
# leave from the east edge at the spine, and the control, test and reset pins
# are on the south edge at the channel between u_slice0 and u_slice1, whose
# mouth holds their buffers.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  return [expr {$a / $x * $b}]
}

# slices, in the order of the index in their names
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_slice} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} { error "floorplan: no index in [$inst getName]" }
  lappend slices [list $index $inst]
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
if {[llength $slices] != 6} { error "floorplan: [llength $slices] instances of $block_slice, not 6" }
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]

# Slice origins sit on a common multiple of the M3 and M5 pitches, so that
# the slices' pins land on the top's vertical tracks in both orientations.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $kit_site]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set pin_grid [lcm [[$tech findLayer M3] getPitch] [[$tech findLayer M5] getPitch]]
set x_grid [expr {double([lcm $pin_grid [$site getWidth]]) / $units}]
set pin_grid [expr {double($pin_grid) / $units}]

# spine height from its wires
set tracks_per_um 0.0
foreach layer $block_spine_layers {
  set tracks_per_um [expr {$tracks_per_um + double($units) / [[$tech findLayer $layer] getPitch]}]
}
set spine_height [snap_up [expr {$block_spine_wires / ($block_spine_share * $tracks_per_um)}] $row_height]

# die and core; the core is the slices' outline in whole sites and rows
set column_step [snap_up [expr {$slice_width + $block_channel}] $pin_grid]
set channel [expr {$column_step - $slice_width}]
if {$channel > 10.0} { error "floorplan: channel of [format %.3f $channel] um, over 10 um" }
set left [snap_up $block_margin $x_grid]
set bottom [snap_up $block_margin $row_height]
set spine_bottom [expr {$bottom + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set core_width [snap_up [expr {2 * $column_step + $slice_width}] $site_width]
set core_height [snap_up [expr {2 * $slice_height + $spine_height}] $row_height]
set die_width [expr {2 * $left + $core_width}]
set die_height [expr {2 * $bottom + $core_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
source $kit_tracks
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um for %d wires, channels %.3f um" \
  $die_width $die_height $spine_height $block_spine_wires $channel]

# slice rows
foreach inst $slices column {0 1 2 0 1 2} row {0 0 0 1 1 1} {
  set x [expr {$left + $column * $column_step}]
  if {$row == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Rows stay only in the spine, clear of the slices' pin edges. Elsewhere they
# would be slivers beside the slices, too short for taps.
set row_bottom [expr {round(($spine_bottom + $block_macro_halo) * $units)}]
set row_top [expr {round(($spine_top - $block_macro_halo) * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_bottom || [$box yMax] > $row_top} { odb::dbRow_destroy $row }
}

# Resolved-beat port registers
# Their data comes along the spine from the east column, but the address
# takes its tile coordinates from the router at the west end, and the placer
# left some of them halfway along the spine, up to 250 um from their port. The
# two output entries, the select that picks between them, and the cells
# between them and the pins are held to the east end of the spine.
set res_cells {}
if {$block_res_region_width > 0} {
  foreach port [$block getBTerms] {
    if {![string match res_* [$port getName]] || [$port getIoType] ne "OUTPUT"} continue
    set nets [list [$port getNet]]
    set registers 0
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set driver [$iterm getInst]
          lappend res_cells $driver
          if {[[$driver getMaster] isSequential]} {
            incr registers
            continue
          }
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
      set nets [lsort -unique $next]
    }
    if {$registers == 0} { error "floorplan: no register within three cells of [$port getName]" }
  }
  set core_right [[$block getCoreArea] xMax]
  set res_region [odb::dbRegion_create $block resolved_port]
  $res_region setRegionType INCLUSIVE
  odb::dbBox_create $res_region [expr {$core_right - round($block_res_region_width * $units)}] \
    [expr {round(($spine_bottom + $block_macro_halo) * $units)}] $core_right [expr {round(($spine_top - $block_macro_halo) * $units)}]
  # The resolve bus enters the region from the west, and the logic that feeds
  # it would otherwise pack against the region's side; a partial blockage
  # beside it keeps that strip at half the placer's density.
  set res_left [expr {$core_right - round($block_res_region_width * $units)}]
  set res_approach [odb::dbBlockage_create $block [expr {$res_left - round($block_res_approach_width * $units)}] \
    [expr {round(($spine_bottom + $block_macro_halo) * $units)}] $res_left [expr {round(($spine_top - $block_macro_halo) * $units)}]]
  $res_approach setMaxDensity $block_res_approach_density
  set res_group [odb::dbGroup_create $res_region resolved_port]
  foreach inst [lsort -unique $res_cells] { $res_group addInst $inst }
  puts "floorplan: [llength [lsort -unique $res_cells]] cells of the resolved-beat port held to the east [format %.1f $block_res_region_width] um of the spine"
}

# pins
proc port_names {patterns} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} { lappend names [$port getName] }
    }
  }
  return [lsort -unique -dictionary $names]
}

# west: the fragment ports around the request port, in shares of the spine
set west [list [port_names frag0_*] [port_names req_*] [port_names frag1_*]]
set west_count [llength [concat {*}$west]]
set low $spine_bottom
foreach group $west {
  set high [expr {$low + $spine_height * [llength $group] / $west_count}]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" $low $high] -pin_names $group
  set low $high
}

# east: resolved beats
set east [port_names res_*]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $spine_bottom $spine_top] -pin_names $east

# south: control port to the west of the channel's middle, test and resets east of it
set channel_middle [expr {$left + $slice_width + $channel / 2}]
set south_low [expr {$channel_middle - $block_south_pin_span / 2}]
set south_high [expr {$channel_middle + $block_south_pin_span / 2}]
set control [port_names {axi_* ctl_phase ctl_rst_n}]
set test [port_names {rst_n scan_clk test_mode scan_en scan_in* scan_out* slice_scan_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $south_low $channel_middle] -pin_names $control
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $channel_middle $south_high] -pin_names $test

set placed [llength [concat {*}$west $east $control $test $block_clock_port]]
set signals [llength [port_names *]]
if {$placed != $signals} { error "floorplan: $placed of $signals signal ports have a place on an edge" }

# the core clock enters at the middle of the spine's west end
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
place_pin -pin_name $block_clock_port -layer [lindex $block_pin_layers_horizontal 0] \
  -location [list 0 $spine_middle] -force_to_die_boundary
place_pins -hor_layers $block_pin_layers_horizontal -ver_layers $block_pin_layers_vertical

# Port buffer rows
# The south pins face the channel between two slices of the lower row, which
# had no rows, so their buffers sat in the spine 160 um up and the driver
# outside saw that wire. Rows across the channel's mouth, between the slices'
# halos, take the buffers of every pin below the core, in a fence of their own.
set core [$block getCoreArea]
set south_ports {}
set south_x 0.0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  set box [$port getBBox]
  if {[$box yMax] > [$core yMin]} continue
  lappend south_ports $port
  set south_x [expr {$south_x + [$box xCenter]}]
}
if {[llength $south_ports] == 0} { error "floorplan: no pins below the core" }
set south_x [expr {$south_x / [llength $south_ports]}]
set west_slice ""
set east_slice ""
foreach inst [lrange $slices 0 2] {
  set box [$inst getBBox]
  if {[$box xMax] <= $south_x && ($west_slice eq "" || [$box xMax] > [[$west_slice getBBox] xMax])} { set west_slice $inst }
  if {[$box xMin] >= $south_x && ($east_slice eq "" || [$box xMin] < [[$east_slice getBBox] xMin])} { set east_slice $inst }
}
if {$west_slice eq "" || $east_slice eq ""} { error "floorplan: the south pins face no channel" }
set site_units [$site getWidth]
set halo_units [expr {round($block_macro_halo * $units)}]
set mouth_left [expr {int(ceil(double([[$west_slice getBBox] xMax] + $halo_units - [$core xMin]) / $site_units)) * $site_units + [$core xMin]}]
set mouth_right [expr {int(floor(double([[$east_slice getBBox] xMin] - $halo_units - [$core xMin]) / $site_units)) * $site_units + [$core xMin]}]
set mouth_sites [expr {($mouth_right - $mouth_left) / $site_units}]
set buffer_master [[ord::get_db] findMaster $block_port_buffer]
set buffer_sites [expr {[llength $south_ports] * [$buffer_master getWidth] / double($site_units)}]
set mouth_rows [expr {int(ceil($buffer_sites / ($mouth_sites * $block_port_row_density)))}]
# The rows run on up the channel to the spine's, because the sign-off's
# placement check reads the rows as one unbroken stack; above the fence a
# soft blockage keeps placement out of them, and their taps stay.
set row_units [$site getHeight]
set channel_rows [expr {($row_bottom - [$core yMin]) / $row_units}]
for {set index 0} {$index < $channel_rows} {incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block south_port_row_$index $site $mouth_left [expr {[$core yMin] + $index * $row_units}] \
    $orient HORIZONTAL $mouth_sites $site_units
}
set mouth_top [expr {[$core yMin] + $mouth_rows * $row_units}]
[odb::dbBlockage_create $block $mouth_left $mouth_top $mouth_right $row_bottom] setSoft
set port_region [odb::dbRegion_create $block south_ports]
$port_region setRegionType EXCLUSIVE
odb::dbBox_create $port_region $mouth_left [$core yMin] $mouth_right $mouth_top
odb::dbGroup_create $port_region south_ports
puts [format "floorplan: %d rows of %d sites at the mouth of the channel between %s and %s for %d south pins" \
  $mouth_rows $mouth_sites [$west_slice getName] [$east_slice getName] [llength $south_ports]]

tapcell -distance $block_tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap

# A fixed cell goes on the spine's row nearest to y, at or right of x, two
# sites clear of the cells already placed there (taps and end caps).
proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row ""
  foreach candidate [$block getRows] {
    if {[string match south_port_row_* [$candidate getName]]} continue
    set box [$candidate getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $units)}]
    if {$row eq "" || $distance < $best} { lassign [list $candidate $distance] row best }
  }
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set clearance [expr {2 * $site_width}]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$row_box xMin], round($x * $units / $site_width) * $site_width)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] isBlock]} continue
      set box [$other getBBox]
      if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
      if {[$box xMax] + $clearance > $x && [$box xMin] < $x + $width + $clearance} {
        set x [expr {[$box xMax] + $clearance}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
}

# Clock root. The cell that takes the clock port (the test clock mux) sits in
# the middle of the spine, so that the tree spreads from there to both rows
# and all three columns. A buffer at the clock pin drives the trunk to it.
set clock_net [[$block findBTerm $block_clock_port] getNet]
set roots [lmap iterm [$clock_net getITerms] { $iterm getInst }]
if {[llength $roots] != 1} { error "floorplan: $block_clock_port drives [llength $roots] cells, not one root" }
set root [lindex $roots 0]
place_in_row $root [expr {$die_width / 2}] $spine_middle

insert_buffer -net [$clock_net getName] -buffer_cell $block_clock_entry_buffer \
  -buffer_name clock_entry_buffer -net_name clock_trunk
set entry [[lindex [[[$block findBTerm $block_clock_port] getNet] getITerms] 0] getInst]
place_in_row $entry $left $spine_middle
set_dont_touch [get_cells [$entry getName]]
puts "floorplan: clock root [$root getName] ([[$root getMaster] getName]) in the middle of the spine, fed by [$entry getName]"

# Scan lockup latches
# Chain k of the slices runs from slice_scan_in[k] through u_slice0 to u_slice5
# to slice_scan_out[k]. A slice's flops are clocked late behind its own tree,
# so each hop between slices and both ends get a latch on the slices' clock,
# transparent while it is low, which holds the shifted bit through the high
# phase. Each latch between slices stands beside the pin that feeds it, so
# that the long wire to the next slice is driven by the latch and can be
# buffered, and the first latch of a chain stands where its scan input
# reaches the spine; chains alternate between two rows.
set latch_master [[ord::get_db] findMaster $block_lockup_latch]
if {$latch_master eq "NULL"} { error "floorplan: no master $block_lockup_latch" }
set slice_clock [[[lindex $slices 0] findITerm $block_slice_clock_pin] getNet]
foreach inst $slices {
  if {[[$inst findITerm $block_slice_clock_pin] getNet] ne $slice_clock} {
    error "floorplan: [$inst getName] is not on the clock of [[lindex $slices 0] getName]"
  }
}

proc lockup_latch {name clock data x y chain} {
  global latch_master row_height spine_middle
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $latch_master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  set inward [expr {$y < $spine_middle ? 1 : -1}]
  place_in_row $latch $x [expr {$y + $inward * (2 + $chain % 2) * $row_height}]
  return $output
}

proc pin_place {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "floorplan: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

set gate_master [[ord::get_db] findMaster $block_scan_output_gate]
if {$gate_master eq "NULL"} { error "floorplan: no master $block_scan_output_gate" }
set port_buffer_master [[ord::get_db] findMaster $block_port_buffer]
set port_group [$block findGroup south_ports]
set scan_enable [[$block findBTerm $block_scan_enable] getNet]
if {$scan_enable eq "NULL"} { error "floorplan: $block_scan_enable is not connected" }

set chain_count [llength [lsearch -all -glob [lmap term [$slice_master getMTerms] { $term getName }] {scan_in\[*\]}]]
set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  # input end and the hops: a latch in front of each slice's scan input
  set feeder ""
  foreach inst $slices hop {0 1 2 3 4 5} {
    set load [$inst findITerm [format {scan_in[%d]} $k]]
    set data [$load getNet]
    if {$data eq "NULL"} { error "floorplan: [$inst getName] scan_in\[$k\] is not connected" }
    if {$feeder eq ""} {
      set port [lindex [$data getBTerms] 0]
      if {$port eq ""} { error "floorplan: scan_in\[$k\] of [$inst getName] does not come from a port" }
      set place [list [expr {[[$port getBBox] xCenter] / double($units)}] $spine_bottom]
    } else {
      set place [pin_place [$feeder findITerm [format {scan_out[%d]} $k]]]
    }
    $load disconnect
    $load connect [lockup_latch [format scan_lockup_%d_%d $k $hop] $slice_clock $data {*}$place $k]
    set feeder $inst
    incr latches
  }

  # output end: a latch between the last slice and slice_scan_out[k]
  set driver [[lindex $slices end] findITerm [format {scan_out[%d]} $k]]
  set port_net [$driver getNet]
  if {$port_net eq "NULL" || ![llength [$port_net getBTerms]]} {
    error "floorplan: scan_out\[$k\] of the last slice does not reach a port"
  }
  set data [odb::dbNet_create $block [format scan_lockup_%d_6_d $k]]
  $driver disconnect
  $driver connect $data
  set output [lockup_latch [format scan_lockup_%d_6 $k] $slice_clock $data {*}[pin_place $driver] $k]

  # The last slice flop would drive slice_scan_out in the functional mode
  # too, so the port is gated with scan_en and stays 0 there. Case analysis
  # then keeps the flow from buffering the port, so the gate gets its port
  # buffer here, and both stand in the port rows.
  set gate [odb::dbInst_create $block $gate_master [format slice_scan_out_gate_%d $k]]
  set gated [odb::dbNet_create $block [format slice_scan_out_gated_%d $k]]
  [$gate findITerm A] connect $output
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $port_buffer_master [format slice_scan_out_buffer_%d $k]]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $port_group addInst $gate
  $port_group addInst $buffer
  incr latches
}
puts "floorplan: $latches scan lockup latches on $chain_count slice chains, outputs gated by $block_scan_enable"

# Insertion delay of the slice's routed tree, for the top's clock balance

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/rop_slice/setup.tcl
set slice_db      build/$block_top/6_final.odb
set corners       {slow fast}
set slice_clock   clk
set slews         {10 20 40 80}
set out           $::env(OUT)

# The slice's own constraints, without the driver that they put on every
# input, so that the slew at the clock pin is the one given below.
kit_read_libs $block_macros $corners
read_db $slice_db
flow_view_constraints [file dirname $out]
foreach corner $corners { read_spef -corner $corner build/$block_top/6_final_$corner.spef }

# Mean arrival of the slice's registers at its clock pin's slew, midway
# between early and late as the top's mean register arrival is taken. The
# memories and clock gates are left out, since the top balances registers.
set pins {}
foreach pin [all_registers -rise_clock [get_clocks $slice_clock] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
  lappend pins $pin
}
if {[llength $pins] < 1000} { error "slice_clock: [llength $pins] registers in $slice_db" }

proc midway {pin clock corner} {
  tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "slice_clock: no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

set writer [open $out.tmp w]
puts $writer "# mean register insertion of $slice_db by corner and by slew at the clock pin (ps)"
foreach corner $corners {
  foreach slew $slews {
    set_input_transition $slew [get_ports $slice_clock]
    set entry [midway [get_ports $slice_clock] $slice_clock $corner]
    set total 0.0
    foreach pin $pins { set total [expr {$total + [midway $pin $slice_clock $corner] - $entry}] }
    set insertion [expr {$total / [llength $pins]}]
    puts $writer [format "%s slew %d insertion %.2f registers %d" $corner $slew $insertion [llength $pins]]
    puts [format "slice_clock: %d registers at %.2f ps from the clock pin at %d ps of slew, %s corner" \
      [llength $pins] $insertion $slew $corner]
  }
}
close $writer
file rename -force $out.tmp $out

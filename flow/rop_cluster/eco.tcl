# rop_cluster ECO edits on the routed top

# The lockup latches at the ends of the slice chains drive slice_scan_out
# through buffers alone, so sign-off counts them as port registers, and it
# read five of them 0.07 ps past the band of 5% of the period around the
# ports' mean clock arrival (run cluster-signoff-2). A stronger leaf buffer
# made them later still, so they move up to the net that feeds their leaf,
# ahead of the timing repairs. A leaf left without loads goes.
proc reaches_port {net} {
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    if {[llength [$net getBTerms]]} { return 1 }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match {BUF*} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}
set latches {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $block_lockup_latch && [reaches_port [[$inst findITerm Q] getNet]]} {
    lappend latches $inst
  }
}
set moved 0
set rewired {}
foreach inst $latches {
  set clock [$inst findITerm CLK]
  set leaf_net [$clock getNet]
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set leaf [$iterm getInst]
    set parent [[$leaf findITerm A] getNet]
    $clock disconnect
    $clock connect $parent
    dict set rewired [$parent getName] $parent
    incr moved
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
    break
  }
}
# The rewired nets are routed again, since no cell of theirs moved.
dict for {name net} $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $moved port lockup latches moved up one level of their clock tree"

# Timed on the extracted wires: setup, then hold, which alone takes the delay
# cells and pads only what setup leaves. Sign-off's extraction read five
# paths from frag0_data 2.3 ps slower than this one (run cluster-route-24),
# so the round keeps 5 ps in hand.
repair_timing -setup -setup_margin 5
flow_repair_hold

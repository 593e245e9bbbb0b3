# Deliberate test damage of a stitched slice for the scan check: the scan
# enable of one flop on chain 2 is tied low, so that it captures its
# functional input while shifting, one flop on chain 9 is bypassed, and one
# flop on chain 5 is put back to a plain flop and bypassed.
read_db $::env(DB)
set block [ord::get_db_block]

# the n-th scan flop back from a chain's output, through buffers and inverters
proc flop_from_end {out_port n} {
  set net [[[ord::get_db_block] findBTerm $out_port] getNet]
  set seen 0
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      if {[incr seen] == $n} { return $inst }
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  error "scan_damage: $out_port has fewer than $n flops"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_damage_tie]
set low [odb::dbNet_create $block scan_damage_low]
[$tie findITerm L] connect $low
set flop [flop_from_end "scan_out\[2\]" 100]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "scan_damage: [$flop getName] shifts no more"

set bypassed [flop_from_end "scan_out\[9\]" 50]
set next [flop_from_end "scan_out\[9\]" 49]
set input [$next findITerm SI]
$input disconnect
$input connect [[$bypassed findITerm SI] getNet]
puts "scan_damage: [$bypassed getName] is left out of its chain"

set plain [flop_from_end "scan_out\[5\]" 30]
set next [flop_from_end "scan_out\[5\]" 29]
set input [$next findITerm SI]
$input disconnect
$input connect [[$plain findITerm SI] getNet]
set name [$plain getName]
set nets {}
foreach term {CLK D QN} {
  dict set nets $term [[$plain findITerm $term] getNet]
}
lassign [$plain getLocation] x y
set orient [$plain getOrient]
odb::dbInst_destroy $plain
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $name]
dict for {term net} $nets {
  [$flop findITerm $term] connect $net
}
$flop setOrient $orient
$flop setLocation $x $y
$flop setPlacementStatus PLACED
puts "scan_damage: $name is a plain flop off its chain"

write_db $::env(DAMAGED)

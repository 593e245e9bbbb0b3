# Clock gates that synthesis infers come with their test enable tied low, so
# their registers would get no clock while shifting. Each such gate takes the
# scan enable instead, as the gates of the RTL do, and tie cells left with no
# load are removed.
proc scan_open_gates {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set opened 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} continue
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
    }
    if {$net ne "NULL" && ($driver eq "" || ![string match TIELO* [[$driver getMaster] getName]])} {
      error "scan_open_gates: [$inst getName] has its test enable on [$net getName], neither tied low nor the scan enable"
    }
    $pin disconnect
    $pin connect $enable
    if {$driver ne ""} { dict set ties [$driver getName] $net }
    incr opened
  }
  dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
    }
  }
  puts "scan_open_gates: $opened clock gates take $enable_port as their test enable"
}

# Spare cells of a layout database, one line a cell or tie net, for comparing
# two databases. With SPARE_LIST_OUT set, reads DB and writes its list there.

# island, master, place, status, dont_touch and the net on each signal pin
proc spare_lines {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    lappend lines [list $island cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] [lsort $pins]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^spare_(\d+)_} [$net getName] -> island]} continue
    lappend lines [list $island net [$net getName] [$net isDoNotTouch] [llength [$net getITerms]]]
  }
  return [lsort $lines]
}

if {[info exists ::env(SPARE_LIST_OUT)]} {
  read_db $::env(DB)
  set writer [open $::env(SPARE_LIST_OUT).tmp w]
  puts $writer [list source $::env(DB)]
  foreach line [spare_lines] { puts $writer $line }
  close $writer
  file rename -force $::env(SPARE_LIST_OUT).tmp $::env(SPARE_LIST_OUT)
  puts "spare_list: [llength [spare_lines]] cells and nets of $::env(DB)"
}

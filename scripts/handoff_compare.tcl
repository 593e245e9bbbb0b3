# Worst slacks of the hand-off constraints against the project's, by mode
# and corner, from the timer's tables; the report is written, then any
# difference over TOLERANCE ps fails
#   tclsh handoff_compare.tcl REPORT TOLERANCE MODE CORNER PROJECT HANDOFF ...

lassign $argv report tolerance
set scenes [lrange $argv 2 end]
if {![llength $scenes] || [llength $scenes] % 4} { error "handoff_compare: give MODE CORNER PROJECT HANDOFF for each table" }

proc table {file} {
  if {![file readable $file]} { error "handoff_compare: missing $file" }
  set reader [open $file r]
  set rows {}
  foreach line [split [read $reader] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} { error "handoff_compare: unparsed line in $file: $line" }
    lassign $line class check slack
    dict set rows "$class $check" $slack
  }
  close $reader
  if {![dict size $rows]} { error "handoff_compare: no slacks in $file" }
  return $rows
}

set lines [list \
  "Worst slacks of each mode and corner with the project's constraints and with the hand-off" \
  "constraints of that mode and corner, on the same netlist and parasitics. The comment lines" \
  "of each table say what its rows cover." \
  ""]
set failed 0
set compared 0
foreach {mode corner project handoff} $scenes {
  set ours [table $project]
  set theirs [table $handoff]
  set header [open $project r]
  while {[gets $header line] >= 0 && [string index $line 0] eq "#"} { lappend lines $line }
  close $header
  lappend lines [format "%-6s %-8s %-16s %-6s %10s %10s %8s" mode corner class check project hand-off diff]
  foreach key [lsort [dict keys [dict merge $ours $theirs]]] {
    lassign $key class check
    set a [expr {[dict exists $ours $key] ? [dict get $ours $key] : "missing"}]
    set b [expr {[dict exists $theirs $key] ? [dict get $theirs $key] : "missing"}]
    if {[string is double -strict $a] && [string is double -strict $b]} {
      set diff [format %.3f [expr {$b - $a}]]
      set same [expr {abs($diff) <= $tolerance}]
    } else {
      set diff -
      set same [expr {$a eq $b}]
    }
    incr compared
    if {!$same} { incr failed }
    lappend lines [format "%-6s %-8s %-16s %-6s %10s %10s %8s%s" $mode $corner $class $check $a $b $diff [expr {$same ? "" : "  DIFFERS"}]]
  }
  lappend lines ""
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
lappend lines "$verdict $failed of $compared worst slacks differ by more than $tolerance ps"

set writer [open $report w]
puts $writer [join $lines "\n"]
close $writer
puts [lindex $lines end]
exit [expr {$failed ? 1 : 0}]

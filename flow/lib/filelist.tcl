# Source lists: one file a line, '-f LIST' nests another list, comments after
# '#' or '//'. Paths count from the project's root. As a script it prints the
# files, for make.

proc filelist_read {path} {
  if {![file exists $path]} { error "filelist: no file $path" }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set files {}
  foreach line [split $text "\n"] {
    regsub {(#|//).*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    if {[lindex $words 0] in {-f -F}} {
      lappend files {*}[filelist_read [lindex $words 1]]
    } else {
      lappend files {*}$words
    }
  }
  return $files
}

if {[info exists argv0] && [file tail $argv0] eq "filelist.tcl"} {
  puts [join [filelist_read [lindex $argv 0]] "\n"]
}

#!/usr/bin/env tclsh
# Copies a memory's Liberty view without its power data.
#
# The kit's SRAM views carry a clock-pin energy (about 3.6 mW per clock pin at
# 1.35 GHz) and a leakage figure. The memories count at their specified power
# instead, so every power, IR and sign-off step reads these copies.
#
# usage: tclsh flow/lib/strip_power.tcl IN.lib OUT.lib

if {[llength $argv] != 2} {
  puts stderr "usage: strip_power.tcl IN.lib OUT.lib"
  exit 2
}
lassign $argv source target

set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel

# drop whole groups and single attributes by name
set groups {internal_power leakage_power}
set attributes {cell_leakage_power}

set kept {}
set depth 0
set removed_groups 0
set removed_attributes 0
foreach line $lines {
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  set name ""
  regexp {^\s*([A-Za-z_]+)\s*\(} $line -> name
  if {$name in $groups} {
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth < 0} { error "strip_power: unbalanced braces at '$line'" }
    incr removed_groups
    continue
  }
  regexp {^\s*([A-Za-z_]+)\s*:} $line -> name
  if {$name in $attributes} {
    incr removed_attributes
    continue
  }
  lappend kept $line
}
if {$depth != 0} { error "strip_power: $source ends inside a power group" }
if {$removed_groups == 0} { error "strip_power: no power group found in $source" }

file mkdir [file dirname $target]
set channel [open $target.tmp w]
puts -nonewline $channel [join $kept "\n"]
close $channel
file rename -force $target.tmp $target
puts "strip_power: $target, $removed_groups power groups and $removed_attributes leakage figures removed"

#!/usr/bin/env tclsh
# Write a copy of the top's constraints whose port budgets count from the registers that a reference file
# names for one mode and corner, for a session that holds both corners
# usage: held_references.tcl SDC REFERENCES MODE CORNER OUT

if {[llength $argv] != 5} {
  puts stderr "usage: held_references.tcl SDC REFERENCES MODE CORNER OUT"
  exit 2
}
lassign $argv sdc references mode corner out
set file [open $references]
set picks [dict create]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 4 && [lindex $line 0] eq $mode && [lindex $line 1] eq $corner} {
    dict set picks [lindex $line 2] [lindex $line 3]
  }
}
close $file
set file [open $sdc]
set text [read $file]
close $file
foreach {clock variable} {clk core reg_clk register} {
  if {![dict exists $picks $clock]} {
    puts "held references: FAIL, $references has no $clock reference for mode $mode at corner $corner"
    exit 1
  }
  set line "set $variable \[at_mean_arrival $clock\]"
  if {[string first $line $text] < 0} {
    puts "held references: FAIL, $sdc has no line '$line'"
    exit 1
  }
  set pattern [string map {[ \\[ ] \\]} [dict get $picks $clock]]
  set text [string map [list $line "set $variable \[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
  puts "held references: $clock at [dict get $picks $clock]"
}
set file [open $out w]
puts -nonewline $file $text
close $file

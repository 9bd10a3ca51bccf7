#!/usr/bin/env tclsh
# Partition pins under a margin target in any session

if {[llength $argv] < 3} {
  puts stderr "usage: short_pins.tcl TARGET_PS OUT PIN_MARGINS..."
  exit 2
}
set files [lassign $argv target out_file]
set short [dict create]
foreach path $files {
  if {![file readable $path]} {
    puts "short pins: FAIL, missing $path"
    exit 1
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      puts "short pins: FAIL, $path has a line that is not a pin margin: $line"
      exit 1
    }
    if {[lindex $fields 6] < $target} {
      dict set short [lindex $fields 4] 1
    }
  }
  close $file
}
set file [open $out_file w]
foreach pin [lsort -dictionary [dict keys $short]] {
  puts $file $pin
}
close $file
puts "short pins: [dict size $short] pins under $target ps in [llength $files] sessions"

#!/usr/bin/env tclsh
# Compare a reference file with the references in a sign-off run's constraints as read

if {[llength $argv] != 2} {
  puts stderr "usage: references_match.tcl REFERENCES SIGNOFF_TIMING_DIR"
  exit 2
}
lassign $argv references timing_dir
if {![file readable $references]} {
  puts "references match: FAIL, missing $references"
  exit 1
}

# read the file's references
set file [open $references]
set wanted [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line mode corner clock pin
  dict set wanted "$mode $corner $clock" $pin
}
close $file

# read the pins that each session's constraints count each clock's port delays from
set failed 0
dict for {key pin} $wanted {
  lassign $key mode corner clock
  set sdc $timing_dir/$mode/$corner/effective.sdc
  if {![file readable $sdc]} {
    puts "references match: FAIL, missing $sdc"
    exit 1
  }
  set file [open $sdc]
  set found {}
  set pattern [string map [list CLOCK $clock] {^set_(input|output)_delay .*-clock \[get_clocks \{CLOCK\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]}]
  foreach line [split [read $file] "\n"] {
    if {[regexp $pattern $line -> kind taken]} {
      lappend found $taken
    }
  }
  close $file
  set found [lsort -unique $found]
  if {$found eq [list $pin]} {
    puts "references match: $mode $corner $clock $pin"
  } else {
    puts "references match: MISMATCH $mode $corner $clock: file $pin, sign-off [join $found {, }]"
    set failed 1
  }
}
if {$failed} {
  puts "references match: FAIL"
  exit 1
}
puts "references match: PASS, [dict size $wanted] references equal those of $timing_dir"

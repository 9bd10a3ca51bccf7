#!/usr/bin/env tclsh
# Budget margins of every partition copy against a target

if {[llength $argv] < 3} {
  puts stderr "usage: budget_gate.tcl TARGET_PS LABEL MARGINS..."
  exit 2
}
set files [lassign $argv target label]

# read each session's margins and the references that it used
set margins [dict create]
set groups {}
foreach path $files {
  if {![file readable $path]} {
    puts "budget gate: FAIL, missing $path"
    exit 1
  }
  set file [open $path]
  set seen 0
  while {[gets $file line] >= 0} {
    if {[regexp {^# reference (\S+) (\S+)$} $line -> clock pin]} {
      lappend references "[file rootname [file tail $path]] $clock $pin"
      continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "mode"} {
      continue
    }
    if {[llength $fields] != 9} {
      puts "budget gate: FAIL, $path has a line that is not a margin: $line"
      exit 1
    }
    lassign $fields mode corner copy group check outside budget margin pin
    dict set margins $copy "$group $check" "$mode $corner" [list $margin $pin]
    lappend groups "$group $check"
    incr seen
  }
  close $file
  if {!$seen} {
    puts "budget gate: FAIL, $path holds no margin"
    exit 1
  }
}
if {![info exists references]} {
  puts "budget gate: FAIL, the sessions name no reference register"
  exit 1
}
puts "budget gate: $label, target $target ps"
foreach line $references {
  puts "budget gate: reference $line"
}

# print each copy's worst margin by group and list those under the target
set groups [lsort -unique $groups]
puts [format "%-10s%s" copy [join [lmap key $groups {format %15s [join $key /]}] ""]]
set short {}
foreach copy [lsort -dictionary [dict keys $margins]] {
  set line [format "%-10s" $copy]
  foreach key $groups {
    if {![dict exists $margins $copy $key]} {
      append line [format " %14s" -]
      continue
    }
    set worst ""
    dict for {session entry} [dict get $margins $copy $key] {
      lassign $entry margin pin
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin $pin $session]
      }
    }
    append line [format " %14.1f" [lindex $worst 0]]
    if {[lindex $worst 0] < $target} {
      lassign $worst margin pin session
      lappend short "$copy [join $key { }] $margin ps ($pin, $session)"
    }
  }
  puts $line
}
if {[dict size $margins] != 8} {
  puts "budget gate: FAIL, [dict size $margins] copies measured, expected 8"
  exit 1
}
if {[llength $short]} {
  puts "budget gate: FAIL, [llength $short] below $target ps: [join $short {; }]"
  exit 1
}
puts "budget gate: PASS, every copy at $target ps or more"

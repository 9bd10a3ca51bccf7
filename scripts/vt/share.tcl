#!/usr/bin/env tclsh
# Threshold flavour share of a netlist

if {[llength $argv] != 2} {
    puts stderr "usage: share.tcl NETLIST SLVT_LIMIT_PERCENT"
    exit 2
}
lassign $argv netlist limit
if {![file readable $netlist]} {
    puts "vt: FAIL, missing $netlist"
    exit 1
}

# Count logic cells by flavour.
# Tap, fill and decap cells carry no logic and are left out, so that filling the core does not dilute the share.
array set count {R 0 L 0 SL 0}
set physical 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical
        continue
    }
    incr count($flavour)
}
close $channel

set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
    puts "vt: FAIL, no kit cell in $netlist"
    exit 1
}

# Report each flavour and judge SLVT
puts "vt: $netlist: $total logic cells, $physical tap, fill and decap cells left out"
foreach {flavour name} {R RVT L LVT SL SLVT} {
    puts [format "vt: %-4s %7d  %5.1f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
set share [expr {100.0 * $count(SL) / $total}]
if {$share > $limit} {
    puts [format "vt: FAIL, SLVT share %.1f%% is above %s%%" $share $limit]
    exit 1
}
puts [format "vt: PASS, SLVT share %.1f%% is within %s%%" $share $limit]

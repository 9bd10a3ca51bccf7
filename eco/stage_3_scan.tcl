# Code 31 ECO: clock the new flops from early leaves and stitch them into the chains

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/common/scan.tcl
source [file dirname [info script]]/../scripts/stage_clock_report.tcl
source [file dirname [info script]]/open_spans.tcl

read_both_corners
read_db $stage_dir/2_place.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
load_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# list the new flops
set new_flops {}
set record [open $stage_dir/cells_patch.txt]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "added" && [string match SDFH* [lindex $line 2]]} {
    lappend new_flops [$block findInst [lindex $line 1]]
  }
}
close $record
puts "stage eco: [llength $new_flops] new flops"

# take the mean register clock of the partition at each corner
lassign [clock_sinks clk] registers
set mean [dict create]
foreach corner {ss ff} {
  lassign [arrival_spread $registers $corner clk] low average high count
  dict set mean $corner $average
  puts [format "stage eco: mean register clock at %s %.1f ps over %d registers" $corner $average $count]
}

# follow a net up through buffers alone to the clk port; a clock gate on the way gives ""
proc ungated_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# find the leaves of the ungated clk tree whose flops arrive at or before the mean at both corners
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks] || [ungated_root $net] ne "clk"} {
    continue
  }
  set pins [lmap iterm $sinks {get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"}]
  set early 1
  set arrivals {}
  foreach corner {ss ff} {
    lassign [arrival_spread $pins $corner clk] low average high
    lappend arrivals $average
    if {$average eq "" || $average > [dict get $mean $corner]} {
      set early 0
    }
  }
  if {!$early} {
    continue
  }
  lappend leaves [list $net [lmap iterm $sinks {centre [$iterm getInst]}] $arrivals]
}
puts "stage eco: [llength $leaves] ungated clk leaves arrive at or before the mean at both corners"
if {![llength $leaves]} {
  error "stage eco: no clock leaf for the new flops"
}

# clock each new flop from the leaf that its wire delays least, one new flop a leaf
# The leaf's wire grows by about the distance to its nearest sink, and every sink of the leaf is delayed by
# it, so the cost is that distance times the leaf's sink count.
set taken [dict create]
foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  set best_cost 1e30
  foreach leaf $leaves {
    lassign $leaf net places
    if {[dict exists $taken [$net getName]]} {
      continue
    }
    set nearest 1e30
    foreach place $places {
      lassign $place sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_place $place
      }
    }
    set cost [expr {$nearest * [llength $places]}]
    if {$cost < $best_cost} {
      set best $leaf
      set best_cost $cost
      set best_distance $nearest
      set best_place $nearest_place
    }
  }
  if {$best eq ""} {
    error "stage eco: no free clock leaf for [$flop getName]"
  }
  lassign $best net places arrivals
  dict set taken [$net getName] 1
  dict set sink_place [$flop getName] $best_place
  [$flop findITerm CLK] connect $net
  puts [format "stage eco: %s on %s, %.1f um from its nearest sink, leaf at %.1f / %.1f ps" [$flop getName] \
    [$net getName] $best_distance {*}$arrivals]
}

# move each new flop next to its leaf's nearest sink and legalize it around the locked layout
# Early leaves are few near the decode logic, and a leaf wire of tens of microns delays every sink of the leaf
# by up to 9 ps. The flop's data wires grow instead, which the repair step buffers.
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach flop $new_flops {
  lassign [dict get $sink_place [$flop getName]] sink_x sink_y
  $flop setPlacementStatus PLACED
  $flop setLocation [expr {int($sink_x * $dbu)}] [expr {int($sink_y * $dbu)}]
}
set open_spans [open_row_spans $block]
set blockages [lmap span $open_spans {odb::dbBlockage_create $block {*}$span}]
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
if {[cells_in_spans $new_flops $open_spans]} {
  error "stage eco: a new flop stands in a row span without a row beside it"
}
foreach flop $new_flops {
  lassign [centre $flop] x y
  lassign [dict get $sink_place [$flop getName]] sink_x sink_y
  puts [format "stage eco: %s placed %.1f um from its leaf's nearest sink" [$flop getName] \
    [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
}

# read the released chains
set chains [dict create]
set chain_head [dict create]
set source [open $::env(CHAINS)]
while {[gets $source line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    dict set chain_head $chain [lrange $line 0 4]
    dict set chains $chain {}
  } else {
    dict lappend chains $chain [string trim $line]
  }
}
close $source

# put each new flop in front of the nearest chained clk flop whose chain has room
set chain_of [dict create]
dict for {chain names} $chains {
  if {[lindex [dict get $chain_head $chain] 4] ne "clk"} {
    continue
  }
  foreach name $names {
    dict set chain_of $name $chain
  }
}
foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 1e30
  dict for {name chain} $chain_of {
    if {[llength [dict get $chains $chain]] >= $chain_max_length} {
      continue
    }
    lassign [centre [$block findInst $name]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "stage eco: no chain has room for [$flop getName]"
  }
  set next [$block findInst $best]
  set scan_input [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $scan_input
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  set chain [dict get $chain_of $best]
  set names [dict get $chains $chain]
  set at [lsearch -exact $names $best]
  dict set chains $chain [linsert $names $at [$flop getName]]
  dict set chain_of [$flop getName] $chain
  puts [format "stage eco: %s into chain %d before %s, %.1f um away" [$flop getName] $chain $best $best_distance]
}

# write the chain file of the patched partition
set chain_file [open $stage_dir/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chain_head $chain] word number scan_in scan_out clock
  write_chain $chain_file $chain $clock [dict get $chains $chain]
  puts [format "stage eco: chain %2d: %-7s %3d flops" $chain $clock [llength [dict get $chains $chain]]]
}
close $chain_file

# add the nets of the new flops' clock and scan pins to the route step's list
set touched [open $stage_dir/nets_scan.txt w]
foreach flop $new_flops {
  foreach pin {CLK SI SE QN} {
    puts $touched [list [[[$flop findITerm $pin] getNet] getName]]
  }
}
close $touched

global_connect
write_db $stage_dir/3_scan.odb
write_def $stage_dir/3_scan.def
puts "stage eco: scan done"

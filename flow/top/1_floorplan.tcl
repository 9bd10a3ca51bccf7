# Top die, rows and tracks

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_slow_liberty

read_verilog $::env(TOP_NETLIST)
link_design adf_top
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# read the partition outline from its abstract
set stage [$db findMaster $stage_master]
set stage_width [microns [$stage getWidth]]
set stage_height [microns [$stage getHeight]]
puts [format "partition %s: %.3f x %.3f um" $stage_master $stage_width $stage_height]

# count the wires that run up the spine at any height
set link_wires 0
set register_wires 0
foreach mterm [$stage getMTerms] {
  set name [$mterm getName]
  if {[string match fwd_out_* $name]} {
    incr link_wires
  } elseif {[string match reg_addr* $name] || [string match reg_data* $name]} {
    incr register_wires
  }
}
set stage_count [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $stage_pattern]]
# One request and one acknowledge per partition pass the uppermost row.
set register_wires [expr {$register_wires + 2 * $stage_count}]

# size the spine from the vertical tracks it offers
set tracks_per_um 0.0
foreach layer_name $spine_layers {
  set pitch [microns [[$tech findLayer $layer_name] getPitch]]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set spine_wires [expr {$link_wires + $register_wires}]
set spine_min [expr {$spine_wires / ($tracks_per_um * $spine_route_fill)}]
puts [format "spine: %d link and %d register wires, %.1f tracks/um on %s at %.0f%% fill: %.2f um" \
  $link_wires $register_wires $tracks_per_um [join $spine_layers /] [expr {100 * $spine_route_fill}] $spine_min]

# find the site of the rows
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# make the row pitch a multiple of the track pitches of the partition's pin layers
set lattice 1
set pin_layers {}
foreach mterm [$stage getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $pin_layers} {
        lappend pin_layers [$layer getName]
        set pitch [$layer getPitch]
        set lattice [expr {$lattice / [gcd $lattice $pitch] * $pitch}]
      }
    }
  }
}
set lattice_y [microns $lattice]
set row_pitch [snap_up [expr {$stage_height + $channel_min}] $lattice_y]
set channel [expr {$row_pitch - $stage_height}]
puts [format "row lattice %.3f um from the pitches of %s, row pitch %.3f um" $lattice_y [join $pin_layers /] $row_pitch]
if {$channel > $channel_max} {
  error [format "channel %.3f um exceeds %.1f um" $channel $channel_max]
}

# place columns, spine and strips on the site grid
set strip [snap_up $strip_width $site_width]
set spine_x0 [expr {$strip + $stage_width}]
set east_x [snap_up [expr {$spine_x0 + $spine_min}] $site_width]
set spine [expr {$east_x - $spine_x0}]
set die_width [snap_up [expr {$east_x + $stage_width + $strip_width}] $site_width]
set east_strip [expr {$die_width - $east_x - $stage_width}]
set die_height [expr {4 * $stage_height + 3 * $channel}]

# make the die, rows and tracks
# Rows stop short of the north and south edges, so that no rail or via stack touches the pins there.
set end_margin [expr {$end_rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $end_margin $die_width [expr {$die_height - $end_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# record the outline for the later stages
set block [ord::get_db_block]
foreach {key value} [list strip $strip east_strip $east_strip spine_x0 $spine_x0 east_x $east_x \
                       spine $spine channel $channel row_pitch $row_pitch lattice_y $lattice_y site_width $site_width \
                       stage_width $stage_width stage_height $stage_height] {
  odb::dbDoubleProperty_create $block top_$key $value
}

puts [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "west strip %.3f um, spine %.3f um, east strip %.3f um, channels %.3f um" \
  $strip $spine $east_strip $channel]

write_db $top_dir/1_floorplan.odb
write_def $top_dir/1_floorplan.def

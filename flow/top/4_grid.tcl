# Top power grid

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/edge_straps.tcl
read_slow_liberty

read_db $top_dir/3_pins.odb

# give M8 and M9 the resistance that the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# rails and straps of the spine, strips and channels, mesh on M8 and M9
# M7 has no straps, only the landings of the stacks from M5 to M8 and from M6 to M9, so its tracks stay
# with the spine's vertical wires. M6 and M7 allow no shape wider than 640 nm across their direction, and
# a stack's landing takes the size of its cut array: the stacks from the top's own M6 straps to M9 keep
# $m6_stack_columns columns of cuts, which holds each M7 landing to three tracks, the stacks from the partitions'
# M6 pins keep $partition_stack_columns (488 nm), since they carry each partition's current, and the stacks
# from M5 to M8 keep $m5_stack_rows rows, which holds each M6 landing under 640 nm. With as many V6 as V7
# rows at one pitch, every V7 cut also has its M7 enclosure above and below. The kit's wide-strap via
# rules are left out of the M6 stacks, because with them V6 gets bar cuts at a wider pitch than the one
# given.
define_pdn_grid -name top -voltage_domains Core -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
strap top M5 $m5_strap
strap top M6 $m6_strap
strap top M8 $m8_strap
strap top M9 $m9_strap
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $m5_stack_rows
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch $v8_cut_pitch -dont_use_vias widePWR -max_columns $m6_stack_columns
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# stack the partitions' M6 supply pins up to M9
define_pdn_grid -name partitions -macro -cells $stage_master -voltage_domains Core \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $v8_cut_pitch -dont_use_vias widePWR \
  -max_columns $partition_stack_columns

pdngen
redraw_edge_straps
check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_dir/4_grid.odb
write_def $top_dir/4_grid.def

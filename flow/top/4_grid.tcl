# Top power grid

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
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

# rails and straps of the spine, strips and channels, mesh on M7 to M9
define_pdn_grid -name top -voltage_domains Core -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
strap top M5 $m5_strap
strap top M6 $m6_strap
strap top M7 $m7_strap
strap top M8 $m8_strap
strap top M9 $m9_strap
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Over the partitions the M7 straps stand at half the pitch of the rest of the die, which halves the
# length of M6 that carries a partition's current to the nearest strap. The spine keeps its wider pitch
# for its vertical wires.
define_pdn_grid -name partitions -macro -cells $stage_master -voltage_domains Core \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
strap partitions M7 $m7_partition_strap
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_dir/4_grid.odb
write_def $top_dir/4_grid.def

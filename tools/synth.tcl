# Synthesis of one level

# Read the words: -top NAME -out DIR [-sdc FILE] [-define NAME=VALUE].. [-blackbox MODULE]..
set top ""
set out ""
set sdc ""
set defines {}
set blackboxes {}
foreach {option value} $argv {
    switch -- $option {
        -top { set top $value }
        -out { set out $value }
        -sdc { set sdc $value }
        -define { lappend defines $value }
        -blackbox { lappend blackboxes $value }
        default { error "synth.tcl: unknown option $option" }
    }
}
if {$top eq "" || $out eq ""} {
    error "synth.tcl: -top and -out are needed"
}
if {$sdc eq ""} {
    set sdc constraints/$top.sdc
}
file mkdir $out
puts "synth: $top into $out with $sdc"

set_thread_count 4

# Read the slow corner, RVT and LVT, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Bar weak cells, scan flops and flops without a scan twin
# Flops map to DFFHQN, which the flow swaps for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

# Keep every register of the source, storing its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set rtl_options [list -top $top -include rtl]
foreach define $defines {
    lappend rtl_options -define $define
}
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options [lsort [glob rtl/*.v]]
link_design $top

# Keep the instantiated clock gates, also one that is always enabled
set gates [get_cells -quiet *u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Build, with the inner stages for the equivalence check
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
puts "synth: netlist $out/synth.v"

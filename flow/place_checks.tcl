# Placement gate for continuous integration

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl

read_slow_liberty
read_db $stage_dir/9_repair.odb

# read the mode's constraints; a name that matches nothing is reported here
puts "constraints: mode $::env(ADF_MODE)"
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# find endpoints without a constraint
puts "endpoints:"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops

# check legal placement, macros included
puts "placement:"
check_placement -verbose

# check that both supplies reach every cell and macro
foreach net {VDD VSS} {
  puts "supply: $net"
  check_power_grid -net $net
}

# write the netlist that equivalence checks
write_verilog $stage_dir/9_repair.v
puts "place checks done"

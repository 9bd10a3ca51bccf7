# Top constraints

# Select the mode
set mode func
if {[info exists ::ADF_MODE]} {
    set mode $::ADF_MODE
} elseif {[info exists ::env(ADF_MODE)]} {
    set mode $::env(ADF_MODE)
}
if {$mode ni {func shift}} {
    error "adf_top.sdc: unknown mode $mode"
}

# The flow times the scan inputs for setup in the functional mode as well, so that one hold repair
# covers the shift mode, whose -min delays are the same.
set scan_setup 0
if {[info exists ::ADF_SCAN_SETUP]} {
    set scan_setup $::ADF_SCAN_SETUP
} elseif {[info exists ::env(ADF_SCAN_SETUP)]} {
    set scan_setup $::env(ADF_SCAN_SETUP)
}

# Clocks
if {$mode eq "func"} {
    set clk_period 889
    set reg_clk_period 4000
} else {
    set clk_period 10000
    set reg_clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en at its mode value; it selects shift in the flops, opens the clock gates and blocks the RAM enables
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10% where their typical-only view is loaded
set rams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $rams]} {
    set_timing_derate -early 0.90 -cell_delay $rams
    set_timing_derate -late 1.10 -cell_delay $rams
}

# Drive and load every port
# Timing views are written without the drivers, so ADF_NO_DRIVERS set to 1 leaves them out.
set drivers 1
if {[info exists ::ADF_NO_DRIVERS]} {
    set drivers [expr {!$::ADF_NO_DRIVERS}]
} elseif {[info exists ::env(ADF_NO_DRIVERS)]} {
    set drivers [expr {!$::env(ADF_NO_DRIVERS)}]
}
if {$drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

if {$mode eq "func"} {
    set addr_in 355
    set op_out 400
    set chain_in 485
    set chain_out 485
    set reg_in 2000
    set reg_out 2000
    set scan_out_core 400
} else {
    set addr_in 4000
    set op_out 4000
    set chain_in 4000
    set chain_out 4000
    set reg_in 4000
    set reg_out 4000
    set scan_in_core 4000
    set scan_out_core 4000
}

# clk: address ports
set_input_delay {*}$core -max $addr_in [get_ports addr_*]
set_input_delay {*}$core -min 0 [get_ports addr_*]

# clk: operand ports and op_ready
set_output_delay {*}$core -max $op_out [get_ports op_*]
set_output_delay {*}$core -min 0 [get_ports op_*]

# clk: chain from and to the other pipeline half
set_input_delay {*}$core -max $chain_in [get_ports chain_in_*]
set_input_delay {*}$core -min 0 [get_ports chain_in_*]
set_output_delay {*}$core -max $chain_out [get_ports chain_out_*]
set_output_delay {*}$core -min 0 [get_ports chain_out_*]

# clk: scan enable
set_input_delay {*}$core -max $addr_in [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# reg_clk: register port
set_input_delay {*}$register -max $reg_in [get_ports {reg_req reg_addr* reg_data*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_addr* reg_data*}]
set_output_delay {*}$register -max $reg_out [get_ports reg_ack]
set_output_delay {*}$register -min 0 [get_ports reg_ack]

# Scan chains
# Each partition owns a group of chains, then the top's own group follows. The last chain of every group holds
# its reg_clk flops, every other chain clk flops.
set partition_chains [llength [get_pins u_stage0/scan_in*]]
set chains [llength [get_ports scan_in*]]
set register_chains {}
for {set stage 1} {$stage <= 8} {incr stage} {
    lappend register_chains [expr {$stage * $partition_chains - 1}]
}
lappend register_chains [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
set register_scan_in {}
set register_scan_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain in $register_chains} {
        lappend register_scan_in [get_ports "scan_in\[$chain\]"]
        lappend register_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
if {$mode eq "shift"} {
    set_input_delay {*}$core -max $scan_in_core $core_scan_in
    set_input_delay {*}$core -min 0 $core_scan_in
    set_input_delay {*}$register -max $reg_in $register_scan_in
    set_input_delay {*}$register -min 0 $register_scan_in
} else {
    set_input_delay {*}$core 0 $core_scan_in
    set_input_delay {*}$register 0 $register_scan_in
}
set_output_delay {*}$core -max $scan_out_core $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$register -max $reg_out $register_scan_out
set_output_delay {*}$register -min 0 $register_scan_out

# Scan inputs in the functional mode
# scan_en at 0 holds every scan flop, the partitions' included, on its D input, so scan_in loads no
# register and only its hold check is kept. Sign-off's equivalence checks of both levels prove it: with
# scan_en held at 0, each netlist equals RTL that reads no scan_in.
if {$mode eq "func" && !$scan_setup} {
    # Scan inputs in the functional mode: no setup check, since scan_en at 0 deselects them in every flop
    set_false_path -setup -from [get_ports scan_in*]
}

# Reset inputs
# rst_n and reg_rst_n are asynchronous and enter only the first stage of their synchronizer at the spine
# centre. Each is bounded to one clk period without clock latency, so the synchronizer keeps a full period
# to resolve; hold has no meaning for an asynchronous input.
set reset_bound 889

# Bound the core reset into its synchronizer
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_reset_dist.u_core_sync.first_stage*]
# Core reset into its synchronizer: no hold check for an asynchronous input
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_reset_dist.u_core_sync.first_stage*]

# Bound the register port reset into its synchronizer
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_cells u_reset_dist.u_port_sync.first_stage*]
# Register port reset into its synchronizer: no hold check for an asynchronous input
set_false_path -hold -from [get_ports reg_rst_n] -to [get_cells u_reset_dist.u_port_sync.first_stage*]

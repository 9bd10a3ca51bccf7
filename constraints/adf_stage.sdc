# Stage partition constraints

# Select the mode
set mode func
if {[info exists ::ADF_MODE]} {
    set mode $::ADF_MODE
} elseif {[info exists ::env(ADF_MODE)]} {
    set mode $::env(ADF_MODE)
}
if {$mode ni {func shift}} {
    error "adf_stage.sdc: unknown mode $mode"
}

# The flow and the timing views time the scan inputs for setup in the functional mode as well. One hold
# repair then covers the shift mode, whose -min budgets are the same, and the views carry the scan arcs
# that the top times in both modes.
set scan_setup 0
if {[info exists ::ADF_SCAN_SETUP]} {
    set scan_setup $::ADF_SCAN_SETUP
} elseif {[info exists ::env(ADF_SCAN_SETUP)]} {
    set scan_setup $::env(ADF_SCAN_SETUP)
}
set input_hold_allowance 0
if {[info exists ::ADF_INPUT_HOLD_ALLOWANCE]} {
    set input_hold_allowance $::ADF_INPUT_HOLD_ALLOWANCE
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

# Derate the macros by 10% because their only view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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

# The budgets were set once from flat timing of the routed top with the partition in all eight places:
# -max is the largest delay outside any copy at SS, rounded up to 5 ps, and -min the smallest at FF,
# rounded down to 5 ps. Shift mode runs the same paths outside the partition, so it takes the same -min
# budgets, and its 10 ns clock leaves 4.5 ns of -max on every port. The scan inputs have a -max budget
# in the shift mode only.
set addr_in_min 15
set op_out_min 15
set fwd_in_min 10
set fwd_out_min 5
set rst_in_min 115
set reg_in_min 35
set reg_out_min 10
set scan_in_core_min 15
set scan_out_core_min 15
if {$mode eq "func"} {
    set addr_in 405
    set op_out 425
    set fwd_in 610
    set fwd_out 335
    set rst_in 335
    set reg_in 2145
    set reg_out 2035
    set scan_out_core 420
} else {
    foreach budget {addr_in op_out fwd_in fwd_out rst_in reg_in reg_out scan_in_core scan_out_core} {
        set $budget 4500
    }
}

# clk: address port
set_input_delay {*}$core -max $addr_in [get_ports addr_*]
set_input_delay {*}$core -min $addr_in_min [get_ports addr_*]

# clk: operand port
set_output_delay {*}$core -max $op_out [get_ports op_*]
set_output_delay {*}$core -min $op_out_min [get_ports op_*]

# clk: forwarded operand
set_input_delay {*}$core -max $fwd_in [get_ports fwd_in_*]
set_input_delay {*}$core -min $fwd_in_min [get_ports fwd_in_*]
set_output_delay {*}$core -max $fwd_out [get_ports fwd_out_*]
set_output_delay {*}$core -min $fwd_out_min [get_ports fwd_out_*]

# clk: reset and scan enable from the spine centre
set_input_delay {*}$core -max $rst_in [get_ports {rst_n scan_en}]
set_input_delay {*}$core -min $rst_in_min [get_ports {rst_n scan_en}]

# reg_clk: register port and its reset
set_input_delay {*}$register -max $reg_in [get_ports {reg_req reg_addr* reg_data* reg_rst_n}]
set_input_delay {*}$register -min $reg_in_min [get_ports {reg_req reg_addr* reg_data* reg_rst_n}]
set_output_delay {*}$register -max $reg_out [get_ports reg_ack]
set_output_delay {*}$register -min $reg_out_min [get_ports reg_ack]

# Scan chains: the last chain holds the reg_clk flops, every other chain the clk flops
set chains [llength [get_ports scan_in*]]
set last [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
if {$mode eq "shift"} {
    set_input_delay {*}$core -max $scan_in_core $core_scan_in
    set_input_delay {*}$core -min $scan_in_core_min $core_scan_in
    set_input_delay {*}$register -max $reg_in [get_ports "scan_in\[$last\]"]
    set_input_delay {*}$register -min $reg_in_min [get_ports "scan_in\[$last\]"]
} else {
    set_input_delay {*}$core $scan_in_core_min $core_scan_in
    set_input_delay {*}$register $reg_in_min [get_ports "scan_in\[$last\]"]
}
set_output_delay {*}$core -max $scan_out_core $core_scan_out
set_output_delay {*}$core -min $scan_out_core_min $core_scan_out
set_output_delay {*}$register -max $reg_out [get_ports "scan_out\[$last\]"]
set_output_delay {*}$register -min $reg_out_min [get_ports "scan_out\[$last\]"]

# Allow for the top's clock variation at the clk inputs
# The top's clock paths are about twice as long as the partition's, and their on-chip variation, which the
# partition's own timing does not see, takes about 20 ps of hold from every clk input path across the
# boundary. The flow repairs those inputs as if their -min budgets were that much lower, so that the timing
# views ask the top for no more hold delay than the budgets give.
if {$input_hold_allowance > 0} {
    set_input_delay {*}$core -min [expr {$addr_in_min - $input_hold_allowance}] [get_ports addr_*]
    set_input_delay {*}$core -min [expr {$fwd_in_min - $input_hold_allowance}] [get_ports fwd_in_*]
    set_input_delay {*}$core -min [expr {$scan_in_core_min - $input_hold_allowance}] $core_scan_in
}

# Scan inputs in the functional mode
# scan_en at 0 holds every scan flop on its D input, so scan_in loads no register and only its hold check
# is kept. Sign-off's equivalence check proves it: with scan_en held at 0, the netlist equals RTL that reads
# no scan_in.
if {$mode eq "func" && !$scan_setup} {
    # Scan inputs in the functional mode: no setup check, since scan_en at 0 deselects them in every flop
    set_false_path -setup -from [get_ports scan_in*]
}

# Register port crossings
# clk and reg_clk are asynchronous. A path between them ends only at the first stage of a synchronizer or at
# the core copy of the held address and data, which loads at least two clk edges after the held request
# is first sampled. Each such path is bounded to one clk period without clock latency, so the held words
# settle a period ahead of the copy and each synchronizer keeps a full period to resolve. Hold has no
# meaning between unrelated clocks, so only setup is bounded.
set crossing_bound 889

# Bound the held request into the core synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_reg_port.held_req*] -to [get_cells u_reg_core.u_req_sync.first_stage*]
# Held request into the core synchronizer: no hold check between unrelated clocks
set_false_path -hold -from [get_cells u_reg_port.held_req*] -to [get_cells u_reg_core.u_req_sync.first_stage*]

# Bound the held address and data into the core copy
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_reg_port.held_addr* u_reg_port.held_data*}] -to [get_cells {u_reg_core.core_addr* u_reg_core.core_data*}]
# Held address and data into the core copy: no hold check between unrelated clocks
set_false_path -hold -from [get_cells {u_reg_port.held_addr* u_reg_port.held_data*}] -to [get_cells {u_reg_core.core_addr* u_reg_core.core_data*}]

# Bound the core done into the port synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_reg_core.done*] -to [get_cells u_reg_port.u_done_sync.first_stage*]
# Core done into the port synchronizer: no hold check between unrelated clocks
set_false_path -hold -from [get_cells u_reg_core.done*] -to [get_cells u_reg_port.u_done_sync.first_stage*]

# Router steps beyond OpenROAD

# read the extraction rules for every later extraction
proc load_extraction_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

# extract the routed wires straight into the timer
proc extract_for_timing {} {
    extract_parasitics -for_timing
}

# repair timing and limits on extracted wires, rerouting after each round
# Takes -hold_margin TIME, -slew_margin PERCENT and -output_drc FILE. A missing slew margin leaves the
# design repair at the router's default.
proc repair_timing_after_route {args} {
    if {[llength $args] % 2} {
        error "repair_timing_after_route: options come in pairs: $args"
    }
    array set option {-hold_margin 0 -slew_margin "" -output_drc ""}
    foreach {name value} $args {
        if {![info exists option($name)]} {
            error "repair_timing_after_route: unknown option $name"
        }
        set option($name) $value
    }
    set command [list repair_routed_timing -hold_margin $option(-hold_margin) -extract_args {-for_timing}]
    if {$option(-slew_margin) ne ""} {
        lappend command -design_args [list -slew_margin $option(-slew_margin)]
    }
    if {$option(-output_drc) ne ""} {
        lappend command -route_args [list -output_drc $option(-output_drc)]
    }
    {*}$command
}

# report the rule violations of the routed layout without routing
proc check_routed_drc {report} {
    detailed_route -check_only -output_drc $report
}

# check the wiring for opens, dead ends and loops, and return the fault count
proc check_wires {} {
    return [check_wiring]
}

# keep one net on a range of routing layers
proc keep_net_on_layers {layers net} {
    set_net_routing -layers $layers $net
}

# keep one net on a range of routing layers and within a length in microns; such nets are routed ahead of
# the others and give way last
proc keep_net_on_layers_within {layers length net} {
    set_net_routing -layers $layers -max_length $length $net
}

# build clock trees within a skew limit
proc build_clock_tree_within_skew {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# repair slew, load and fanout, the nets of case-held ports included
proc repair_design_with_held_ports {args} {
    repair_design {*}$args -case_ports
}

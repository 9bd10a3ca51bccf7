#!/usr/bin/env tclsh
# Scan chain table for the shift simulation

if {[llength $argv] < 3} {
    puts stderr "usage: chains.tcl NETLIST CHAIN_FILE OUTPUT_VH \[PARTITION_NETLIST...\]"
    exit 2
}
lassign $argv netlist chain_file output
set more_netlists [lrange $argv 3 end]

# Read the chain file
set chains {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)} $line -> id in out clock length]} {
        lappend chains [list $id $in $out $clock $length]
    }
}
close $channel
if {[llength $chains] == 0} {
    puts stderr "chains: no chain in $chain_file"
    exit 1
}
puts "chains: [llength $chains] chains in $chain_file"

# Map every net of every module to the pin that drives it, reading the
# partition netlists first so that the top knows their output ports
set top_module ""
foreach file [lreverse [list $netlist {*}$more_netlists]] {
    set channel [open $file]
    set text [read $channel]
    close $channel

    set module ""
    set cell_count 0
    foreach statement [split $text ";"] {
        if {[regexp {^\s*(?:endmodule\s+)?module\s+(\w+)} $statement -> module]} {
            set outputs($module) {}
            continue
        }
        if {[regexp {^\s*output\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$} $statement -> msb lsb port]} {
            if {$msb eq ""} {
                lappend outputs($module) $port
            } else {
                for {set bit $lsb} {$bit <= $msb} {incr bit} {
                    lappend outputs($module) "$port\[$bit\]"
                }
            }
            continue
        }
        if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell instance pins]} {
            continue
        }
        incr cell_count
        set instance [string trimleft $instance "\\"]
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {

            # Split a bus into its bits, the last element being bit 0
            if {[string match "\{*" $net]} {
                set bits [lreverse [split [string trim $net "{} \n"] ","]]
                for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                    lappend connections "$pin\[$bit\]" [string trim [lindex $bits $bit]]
                }
            } else {
                set connections [list $pin $net]
            }

            foreach {pin net} $connections {
                set net [string trimleft $net "\\"]
                if {$pin in {Y Q QN} || ([info exists outputs($cell)] && $pin in $outputs($cell))} {
                    set driver($module,$net) [list $cell $instance $pin]
                }
                set pin_net($module,$instance,$pin) $net
            }
            unset connections
        }
    }
    set top_module $module
    puts "chains: $cell_count cell instances in $file"
}

# Walk back from an output net to a scan input port, counting flops and
# inversions, and through a partition from its scan output to its scan input
proc trace_back {module net} {
    global driver pin_net outputs
    set flops 0
    set inversions 0
    set first_stages {}
    for {set step 0} {$step < 100000} {incr step} {
        if {[string match {scan_in\[*} $net]} {
            return [list $flops $inversions $first_stages $net ""]
        }
        if {$net eq ""} {
            return [list $flops $inversions $first_stages "" "reaches an open scan input"]
        }
        if {![info exists driver($module,$net)]} {
            return [list $flops $inversions $first_stages "" "ends at undriven net $net"]
        }
        lassign $driver($module,$net) cell instance pin
        if {[info exists outputs($cell)]} {
            lassign [trace_back $cell $pin] inner_flops inner_inversions inner_stages port problem
            incr flops $inner_flops
            incr inversions $inner_inversions
            foreach stage $inner_stages {
                lappend first_stages "$instance/$stage"
            }
            if {$problem ne ""} {
                return [list $flops $inversions $first_stages "" "in $instance $problem"]
            }
            set net $pin_net($module,$instance,$port)
        } elseif {[regexp {^(SDF|DFF)} $cell]} {
            incr flops
            if {[string match {*_sync.first_stage*} $instance]} {
                lappend first_stages $instance
            }
            if {$pin eq "QN"} {
                incr inversions
            }
            if {![info exists pin_net($module,$instance,SI)]} {
                return [list $flops $inversions $first_stages "" "reaches $cell $instance without a scan input"]
            }
            set net $pin_net($module,$instance,SI)
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inversions
            set net $pin_net($module,$instance,A)
        } elseif {[regexp {^BUF} $cell]} {
            set net $pin_net($module,$instance,A)
        } else {
            return [list $flops $inversions $first_stages "" "passes through $cell $instance"]
        }
    }
    return [list $flops $inversions $first_stages "" "does not end"]
}

# Write the table that the bench includes
set first_stages {}
set width 0
set lines {}
set index 0
foreach chain $chains {
    lassign $chain id in out clock length
    lassign [trace_back $top_module "scan_out\[$out\]"] flops inversions stages port problem
    lappend first_stages {*}$stages
    if {$problem eq "" && $port ne "scan_in\[$in\]"} {
        set problem "starts at $port"
    }
    set invert [expr {$inversions % 2}]
    set words [expr {$invert ? "inverting" : "not inverting"}]
    puts "chains: chain $id scan_in\[$in\] $clock, $length flops listed, $flops traced, $words"
    if {$problem ne ""} {
        puts "chains: warning: chain $id $problem"
    } elseif {$flops != $length} {
        puts "chains: warning: chain $id traces to $flops flops in the netlist"
    }
    set clock_code [expr {$clock eq "reg_clk" ? 1 : 0}]
    lappend lines "    chain_id\[$index\] = $id; chain_in\[$index\] = $in; chain_out\[$index\] = $out;"
    lappend lines "    chain_clock\[$index\] = $clock_code; chain_length\[$index\] = $length; chain_invert\[$index\] = $invert;"
    set width [expr {max($width, $in + 1, $out + 1)}]
    incr index
}

set channel [open $output w]
puts $channel "// Generated by scripts/scan/chains.tcl from $chain_file and [join [list $netlist {*}$more_netlists] {, }]"
puts $channel "localparam CHAINS = [llength $chains];"
puts $channel "localparam SCAN_WIDTH = $width;"
puts $channel "initial begin"
puts $channel [join $lines "\n"]
puts $channel "end"
close $channel
puts "chains: table written to $output"

# Keep synchronizer first stages out of every chain, so that no chain can end on one
foreach instance $first_stages {
    puts "chains: FAIL, synchronizer first stage $instance is in a chain"
}
if {[llength $first_stages] > 0} {
    exit 1
}

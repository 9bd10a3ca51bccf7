# Equivalence of a netlist with the RTL

# Read the words: -top NAME -netlist FILE -stages DIR -work DIR [-scan auto|yes|no] [-define NAME=VALUE]..
set top ""
set netlist ""
set stages ""
set work ""
set scan auto
set defines {}
foreach {option value} $argv {
    switch -- $option {
        -top { set top $value }
        -netlist { set netlist $value }
        -stages { set stages $value }
        -work { set work $value }
        -scan { set scan $value }
        -define { lappend defines $value }
        default { error "eqcheck.tcl: unknown option $option" }
    }
}
foreach {name value} [list -top $top -netlist $netlist -stages $stages -work $work] {
    if {$value eq ""} {
        puts stderr "eqcheck: $name is needed"
        exit 4
    }
}
foreach path [list $netlist $stages] {
    if {![file exists $path]} {
        puts stderr "eqcheck: $path is missing"
        exit 4
    }
}

# Work in the real folder, with every input one folder below
file mkdir $work
set work [file normalize $work]
set inputs $work/in
file delete -force $inputs
file mkdir $inputs
set root [pwd]
puts "eqcheck: $top, $netlist against the RTL in $work"

# Take the slow libraries of every flavour the flow may use, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $lib_dir/fakeram_256x64.lib

# Copy the netlist; a scan netlist is compared with scan_en low and without its scan outputs
set handle [open $netlist]
set text [read $handle]
close $handle
if {$scan eq "auto"} {
    set scan [expr {[regexp {\mSDF[HL]x} $text] ? "yes" : "no"}]
}
if {$scan eq "yes"} {
    regsub {(\mmodule\s+\S+\s*\([^;]*?),\s*scan_out\s*} $text {\1} text
    regsub {(\mmodule\s+\S+\s*\()\s*scan_out\s*,} $text {\1} text
    regsub {\moutput(\s*\[[^\]]*\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text
}

# Drop tap, fill and decap cells, which have no function and no Liberty view
set physical [regsub -all {\m(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\)\s*;} $text {} text]
puts "eqcheck: $physical physical cells dropped"
set handle [open $inputs/net.v w]
puts -nonewline $handle $text
close $handle
file copy $stages $inputs/stages
puts "eqcheck: scan outputs removed: $scan"

# Write the reference from the RTL
set reference [list gatesyn ref --top $top -I rtl -o $inputs/ref.v --findings $inputs/ref.findings]
foreach library $libraries {
    lappend reference --lib $library
}
foreach define $defines {
    lappend reference -D $define
}
if {$scan eq "yes"} {
    lappend reference --remove-port scan_out
}
if {[catch {exec {*}$reference {*}[lsort [glob rtl/*.v]] 2>@stderr} message]} {
    puts stderr "eqcheck: the reference was not written: $message"
    exit 4
}

# Let an unknown of the RTL take any value only where the RTL leaves one
set golden_x free
set handle [open $inputs/ref.findings]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "eqcheck: finding $line"
        set golden_x dont_care
    }
}
close $handle

# Write the job
set quoted [lmap library $libraries { format '%s' $library }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'reg_clk'\]"
puts $job "control_rule: off"
if {$scan eq "yes"} {
    puts $job "constants: {scan_en: 0}"
}
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 1200"
puts $job "threads: 4"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Run the check; only exit 0 passes
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
set code 0
if {$status} {
    set code 5
    set failure [dict get $options -errorcode]
    if {[lindex $failure 0] eq "CHILDSTATUS"} {
        set code [lindex $failure 2]
    } else {
        puts stderr "eqcheck: $message"
    }
}
cd $root
puts "eqcheck: $top exit $code"
exit $code

# Flat design of the top and its partition copies

# read the cell and macro views of the session's corners
# SEQ_LIB_DIR names the flops' and clock gates' views as sign-off reads them, where the clock gates time
# their clock arc whatever the enables hold.
proc read_flat_liberty {corners} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set seq_dir $lib_dir
  if {[info exists ::env(SEQ_LIB_DIR)] && $::env(SEQ_LIB_DIR) ne ""} {
    set seq_dir $::env(SEQ_LIB_DIR)
  }
  define_corners {*}$corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach vt {R L SL} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $seq_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    # The macro has a typical view only, so both corners take it, derated by the constraints.
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  }
}

# names of the partition copies
proc partition_copies {} {
  set names [lmap cell [get_cells u_stage*] {get_full_name $cell}]
  return [lsort -dictionary [lsearch -all -inline -regexp $names {^u_stage[0-7]$}]]
}

# apply the partition's own timing exceptions inside each copy
# The top constraints know nothing of the crossings inside a partition, so the bound and the hold
# exception of each are read from the partition constraints and set in every copy.
proc apply_partition_exceptions {sdc copies} {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set variables {}
  set commands {}
  foreach line $lines {
    if {[regexp {^set (crossing_bound|reset_bound) } $line]} {
      lappend variables $line
    } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
      lappend commands $line
    }
  }
  if {![llength $commands]} {
    error "no exceptions found in $sdc"
  }
  foreach line $variables {
    uplevel #0 $line
  }
  foreach copy $copies {
    current_instance $copy
    foreach line $commands {
      uplevel #0 $line
    }
    current_instance
  }
  puts "partition exceptions: [llength $commands] in each of [llength $copies] copies"
}

# Clock references from a file of lines 'MODE CORNER CLOCK PIN', as the top's own sign-off takes them
# A session with a reference file holds one corner, since each corner has its own references.
proc read_reference_file {file mode corners} {
  if {[llength $corners] != 1} {
    error "flat references: a session with a reference file holds one corner, not [llength $corners]"
  }
  if {![file exists $file]} {
    error "flat references: $file does not exist"
  }
  set corner [string toupper [lindex $corners 0]]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set found [dict create]
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      error "flat references: $file has a line that is not 'mode corner clock pin': $line"
    }
    lassign $line line_mode line_corner clock pin
    if {$line_mode eq $mode && $line_corner eq $corner} {
      dict set found $clock $pin
    }
  }
  foreach clock {clk reg_clk} {
    if {![dict exists $found $clock]} {
      error "flat references: $file has no $clock reference for mode $mode at corner $corner"
    }
  }
  return $found
}

# write a copy of the top constraints whose budgets count from the given registers
proc referenced_sdc {sdc references out} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  dict for {clock pin} $references {
    if {[get_pins -quiet $pin] eq ""} {
      error "flat references: $pin, the $clock reference, is not a pin of the design"
    }
    set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    if {[regsub -all "\\\[at_mean_arrival $clock\\\]" $text $words text] != 1} {
      error "flat references: $sdc does not take its $clock reference from at_mean_arrival exactly once"
    }
    puts "flat references: $clock counts from $pin"
  }
  set handle [open $out w]
  puts -nonewline $handle $text
  close $handle
  return $out
}

# read both netlists, link the top and annotate each level's parasitics
# FLAT_CORNER names the session's one corner (default ss and ff), and FLAT_REFERENCES a file of the
# top's references for it (default the constraints' own choice).
proc read_flat_design {mode} {
  foreach name {TOP_NETLIST STAGE_NETLIST TOP_SPEF STAGE_SPEF TOP_SDC STAGE_SDC} {
    if {![file exists $::env($name)]} {
      error "$name: $::env($name) does not exist"
    }
  }
  global flat_corners flat_references
  set flat_corners {ss ff}
  if {[info exists ::env(FLAT_CORNER)] && $::env(FLAT_CORNER) ne ""} {
    set flat_corners [list $::env(FLAT_CORNER)]
  }
  set references ""
  set flat_references ""
  if {[info exists ::env(FLAT_REFERENCES)] && $::env(FLAT_REFERENCES) ne ""} {
    set references [read_reference_file $::env(FLAT_REFERENCES) $mode $flat_corners]
  }
  set_thread_count 4
  read_flat_liberty $flat_corners
  read_verilog $::env(STAGE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design adf_top
  set copies [partition_copies]
  if {[llength $copies] != 8} {
    error "found [llength $copies] partition copies, expected 8"
  }

  # annotate the top and each copy, one file serving both corners
  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(STAGE_SPEF)
  }
  puts "parasitics: top from $::env(TOP_SPEF), each copy from $::env(STAGE_SPEF)"

  # read the top constraints with the tree built
  set ::ADF_MODE $mode
  set ::clock_tree_built 1
  set sdc $::env(TOP_SDC)
  if {$references ne ""} {
    set sdc [referenced_sdc $sdc $references $::env(FLAT_DIR)/adf_top_${mode}_[lindex $flat_corners 0].sdc]
    set flat_references $references
  }
  read_sdc $sdc
  apply_partition_exceptions $::env(STAGE_SDC) $copies
}

# Flat design of the top and its partition copies

# read the cell and macro views of both corners
proc read_flat_liberty {} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  define_corners ss ff
  foreach {corner process} {ss SS ff FF} {
    foreach vt {R L SL} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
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

# read both netlists, link the top and annotate each level's parasitics
proc read_flat_design {mode} {
  foreach name {TOP_NETLIST STAGE_NETLIST TOP_SPEF STAGE_SPEF TOP_SDC STAGE_SDC} {
    if {![file exists $::env($name)]} {
      error "$name: $::env($name) does not exist"
    }
  }
  set_thread_count 4
  read_flat_liberty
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
  read_sdc $::env(TOP_SDC)
  apply_partition_exceptions $::env(STAGE_SDC) $copies
}

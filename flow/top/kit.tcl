# ASAP7 and partition views for the top flow

# define the router steps that OpenROAD lacks
source [file dirname [info script]]/../../tools/router.tcl

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set vt_tags {R L SL}

# read technology, cell and partition abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(STAGE_LEF)

# read slow-corner timing views
proc read_slow_liberty {} {
  global lib_dir vt_tags
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] {
        read_liberty $file
      }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  }
  read_liberty $::env(STAGE_LIB)
}

# read one corner's cell views (SS or FF) and the partition's view of that corner into a named corner
proc read_corner_liberty {corner process stage_lib} {
  global lib_dir vt_tags
  foreach vt $vt_tags {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $stage_lib
}

# read both corners
proc read_both_corners {} {
  define_corners ss ff
  read_corner_liberty ss SS $::env(STAGE_LIB)
  read_corner_liberty ff FF $::env(STAGE_FAST_LIB)
}

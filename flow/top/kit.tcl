# ASAP7 and partition views for the top flow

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
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
if {[info exists ::env(STAGE_LIB)] && [file exists $::env(STAGE_LIB)]} {
  read_liberty $::env(STAGE_LIB)
}

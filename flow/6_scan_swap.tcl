# Scan flop swap

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl

read_db $stage_dir/5_taps.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# swap each flop for its scan twin of the same drive and threshold, keeping name and nets
# SI joins the flop's own D net until the stitch, so placement sees no extra net.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix] || ![dict exists $scan_swap_map $cell]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $sync_first_pattern $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_swap_map $cell]$suffix"]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "swapped $swapped flops, kept [llength $kept] synchronizer first stages out of the chains: $kept"

# stop on a register that has no scan twin
set unswapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name] && ![string match SDFH* $master_name]
      && [$inst getName] ni $kept && [[$inst getMaster] getType] ne "BLOCK"} {
    puts "no scan twin: [$inst getName] ($master_name)"
    incr unswapped
  }
}
if {$unswapped} {
  error "$unswapped registers have no scan twin"
}

write_db $stage_dir/6_scan_swap.odb
write_def $stage_dir/6_scan_swap.def

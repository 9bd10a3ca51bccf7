# Top flow settings

set_thread_count 4

# Time the scan inputs for setup in the functional mode too, so that the hold repair covers the shift mode
set ::ADF_SCAN_SETUP 1
set top_dir $::env(TOP_DIR)
set stage_master adf_stage
set stage_pattern {^u_stage([0-7])$}

# floorplan
set site_name asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7
# Clock gates keep their RVT cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set strip_width 5.0
set channel_min 5.0
set channel_max 10.0
set end_rows 2
# Share of the M5 and M7 tracks left to the spine's vertical wires after straps and pin access
set spine_route_fill 0.55
set spine_layers {M5 M7}

# partitions
set partition_halo 1.08

# pins
set side_pin_layers {M4 M6}
set end_pin_layers {M3 M5 M7}
set pin_margin 0.5
set register_ports {reg_req reg_addr* reg_data* reg_ack reg_clk rst_n reg_rst_n}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# Every M8 strap runs midway between two rows of M6 straps and clear of the partitions' M6 pins in all
# rows, so no stack has to land on a strap of the other net.
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 3.405}
# The M9 pitch is a thirteenth of the 155.844 um between the centres of a west and an east partition, and
# a VSS and a VDD strap stand 1.32 um either side of every centre. The IR analysis draws a partition's
# current at the middle of each of its M6 supply pins, so the stacks there carry nearly all of it.
set m9_strap {width 1.6 spacing 1.04 pitch 11.988 offset 6.402}
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
# cut rows of a stack from M5 to M8, and columns of one from M6 to M9 (see the grid step)
set m5_stack_rows 6
set m6_stack_columns 2
set partition_stack_columns 5
set strap_clearance 0.1

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set chain_max_length 250
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_pattern {sync[./]first_stage}
set scan_band 5.0

# stations and port buffers
set port_buffer BUFx4_ASAP7_75t_R
set long_port_buffer BUFx12f_ASAP7_75t_R
set output_port_buffer BUFx4f_ASAP7_75t_L
set port_buffers [list $port_buffer $long_port_buffer $output_port_buffer]
set port_buffer_inset 1.5
set decode_fence_depth 12.0
set reset_fence_size 8.0

# placement
set place_density 0.5

# clock tree
# The trunk and taps are placed by script, and the tree builder works only below the taps.
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set trunk_port_inset 2.5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_max_skew 30
set clock_wire_layer M5
set trunk_layers M6-M7
# Length allowed to each trunk and branch net at routing: a share of its span and a few microns for the ways
# into its pins
set trunk_length_share 1.1
set trunk_length_extra 5.0
# The partitions' clock branches: the clk trunk buffer that feeds the clk branch, the branches' distance west
# (clk) and east (reg_clk) of the spine centre, their root's height above the trunk, and the longest stage of
# the reg_clk trunk
set partition_root_source centre_buffer
set clk_branch_root_stages 3
# The clk branch's root chain as the routed layout sets it (branch_trim.tcl): its first buffer, the bounds of
# its stage count, the flavours that each stage may take, and the offset within which fewer changes win
set branch_root_name clk_partitions
set branch_trim_stages {2 5}
set branch_trim_flavours {SL L R}
set branch_trim_tolerance 0.5
set branch_offset 4.0
set channel_offset 1.0
set trunk_stage_length 90.0
set hold_margin 8
# least margin on every partition budget, under the top's own references
set budget_target 2.0
# Budget pads: the buffer's delay at each corner, taken low at FF and high at SS, and the margin kept over
# each -min budget for the changes that routing brings
set budget_pad {cell BUFx2_ASAP7_75t_R ss 32.0 ff 11.0}
set budget_margin 3.0
set budget_strong_buffer BUFx6f
set budget_weak_buffer BUFx2
set slew_margin 15

# routing
set route_threads 4
set route_bottom_layer M2
set route_top_layer M7

# fill and final
# Decap cells are left out, since placed after routing they can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

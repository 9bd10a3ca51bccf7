# Stage floorplan settings

set_thread_count 4

# Time the scan inputs for setup in the functional mode too, so that the hold repair covers the shift mode
set ::ADF_SCAN_SETUP 1
# Repair the clk inputs for the top's clock variation as well
set ::ADF_INPUT_HOLD_ALLOWANCE 20
set stage_dir $::env(STAGE_DIR)

# floorplan
set target_utilization 0.48
set aspect_ratio 1.3
set core_margin 1.08
set outline_step_x 0.432
# Heights step by 2.16 um, the least common multiple of the row height and the M4 pitch, so that
# macros at the north edge sit on rows with their pins on M4 tracks.
set outline_step_y 2.16
set site_name asap7sc7p5t
set signal_layers M2-M6
set clock_layers M4-M6

# macros
set macro_name_pattern {u_ram_b([0-9]+)_w([0-9]+)}
# A channel holds its word's bank multiplexer, slice register and write-data drivers. About 140 nets
# leave it on M3 and M5 at some 30 free tracks per um (4.7 um), its cells with the hold buffers of
# 148 macro inputs take about 90 um2 (3.6 um at 60%), and the pin halos take 2.2 um.
set channel_width 10.8
set macro_halo 1.08

# pins
set pin_layers {M4 M6}
set pin_min_tracks 2

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set macro_m5_offset 1.2
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set strap_clearance 0.1

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set chain_max_length 250
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_pattern {sync[./]first_stage}
set scan_band 5.0

# placement
# At 48% of the outline the cells fill about 28% of the free rows. A target of 0.55 keeps the
# crossbar compact and leaves room for the clock tree, repair and hold buffers.
set place_density 0.55
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

# clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The plan gives the partition 50 ps of the 100 ps skew over both levels.
set cts_max_skew 30
set clock_wire_layer M5
# Each bank gate is fed from the tree level that brings its macros nearest to this lead ahead of
# the register mean, which eases hold at the macro inputs.
set macro_clock_lead 20
set hold_margin 8
set slew_margin 15
set port_buffer BUFx4f_ASAP7_75t_R

# routing
set route_threads 8
set route_bottom_layer M2
set route_top_layer M6

# fill and final
# Decap cells are left out, since placed after routing they can break spacing to the wires.
# Each threshold flavor gets its own fillers, which carry its implant.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

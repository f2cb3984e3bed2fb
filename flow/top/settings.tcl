set design tre_top
set sdc_file sdc/tre_top.sdc
set interface_doc doc/interface.rst

# slice views, the first corner also gives the abstract
set slice_name tre_slice
set slice_sdc_file sdc/tre_slice.sdc
set view_corners {SS TT FF}
set views_subdir slice

# timing of the flow
set flow_corner SS

# floorplan
set core_margin 1.08
set slice_channel 12.0
set slice_clearance 4.32
set macro_row_halo 2.16
set min_row_width 14.0
set tap_distance 25

# strip above S2 and S3 and band below S0 and S1
set strip_layers {M4 M6}
set strip_track_use 0.6

# outline and macro steps are whole sites, rows and M4 to M7 tracks
set width_step 1.728
set height_step 2.16
set strip_step 2.16
set macro_grid 0.048

# map SRAM pair, west of it the decoder
set map_west_offset 38.0
set map_walker_gap 24.0
set map_south_room 16.0

# pins, west edge on horizontal metal and south edge on vertical metal
set pin_layer(west) M4
set pin_layer(south) M5
set pin_corner_clearance 2.0

# power grid, with the straps reaching past the last rail beside a macro
set grid_halo 1.08
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.192 pitch 10.8 offset 2.0}

# the slices draw most of the current through few M8 straps each, which
# dropped 14.4 mV at 21.6 um pitch. M8 and M9 carry no signals, so they are
# denser instead of M7.
set m8_strap {width 1.6 spacing 0.8 pitch 7.2 offset 4.0}
set m9_strap {width 1.6 spacing 0.8 pitch 10.8 offset 4.0}

# the deck wants wider via spacing than pdngen's default arrays
set cut_pitch(M6_M7) {0.078 0.078}
set cut_pitch(M8_M9) {0.114 0.114}

# the platform leaves M8 and M9 without resistance, values from the extraction rules
set layer_resistance(M8) 8.4e-3
set layer_resistance(M9) 8.9e-3

# scan, the slices' chains 0 to 15 are wired in the rtl
set scan_domains {clk {16 17 18} pclk {19}}
set sync_first_stage {*.stage1*}

# global placement
set top_signal_layers {M2 M7}
set top_clock_layers {M4 M7}
set tie_separation 5.0
set place_density 0.55

# spares beside the stall register
set stall_register u_distributor.stall_reg
set spare_cells {
  NAND2x1_ASAP7_75t_R 6
  NOR2x1_ASAP7_75t_R 6
  INVx2_ASAP7_75t_R 6
  AO22x1_ASAP7_75t_R 4
  OA21x2_ASAP7_75t_R 4
  SDFHx1_ASAP7_75t_R 4
}

# placement
set setup_margin 0

# corners from the clock tree on
set corner_libs {slow SS typical TT fast FF}
set timing_corners {slow fast}

# clock tree in the flops' threshold, wires estimated on M5
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set slice_clock_pin clk
set macro_clock_pins {clk rclk wclk}
set scan_enable_buffer BUFx4_ASAP7_75t_R

# nets near the leaves with an edge over the target at the slow corner are
# split, longer wires get repeaters
set clock_slew_target 40.0
set clock_split_sinks 6
set clock_max_wire 70

# trunk from the clock port to the root at the notch's inner corner, and the
# branches to the slice pins, repeated at most every span
set clock_trunk_buffer BUFx12_ASAP7_75t_L
set clock_trunk_span 40.0
set clock_root_offset 6.0
set slice_pair_offset 6.0
set clock_macro_buffer BUFx12_ASAP7_75t_L
set sram_clock_levels 2

# delay that lines the slices' registers up with the top's own, one buffer a
# step. Once extracted, the top's mean clock arrival came out 8.5% earlier
# than estimated with M5 wires (539.6 against 589.4 ps at SS) and the slice
# pins' 1.4 to 3.0% earlier (321.9 against 326.4 ps, 336.9 against 347.2),
# so each estimate is scaled by its own ratio before the comparison.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_steps 40
set clock_delay_tolerance 8.0
set clock_estimate_ratio 0.915
set slice_pin_estimate_ratio 0.98

# port registers within this of the mean stay on their leaf, others may
# move to a leaf within the radius
set port_clock_target 15.0
set port_clock_radius 30.0
set port_leaf_limit 24

# repair after the tree
set tree_setup_margin 20
set hold_margin 10

# global route, capacity held back on each layer
set clock_route_layers {M4 M7}
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_setup_margin 10
set route_slew_margin 20
set route_cap_margin 20

# clock nets still over the target on the global route's estimates are split
set route_clock_slew_target 50.0
set route_clock_split_sinks 3

# short paths come out faster once extracted than global routing estimates
# them, so hold is repaired here with a wider margin
set route_hold_margin 15

# cut lines across the strip and the band for their track use
set channel_cut_step 10.0

# fill in each threshold, since a gap takes the implant of its neighbours,
# and no decap cells, whose metal could break spacing to the routed wires
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set extraction_rules $platform_dir/rcx_patterns.rules

# detailed routes of the top (route, repair, ECO B) run one at a time under
# a lock, so they take the cores that the other stages share
set route_threads 8

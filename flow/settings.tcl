set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)

# libraries
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set freed_cells {}
set macro_master fakeram7_256x32
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# floorplan: the outline reserved at RTL freeze, 318 rows of 3594 sites
set die_width 198.396
set die_height 90.180
set core_margin 2.16
set aspect_ratio 2.2
set aspect_tolerance 0.005
set core_utilization 0.52
set ring_band_height 30.0
set least_ingress_height 10.0
set macro_halo 1.08

# pins
set pin_length 0.5
set vertical_pin_layer M5
set horizontal_pin_layer M4
set ring_pin_layers {M4 M6}
set ring_pin_step 0.192
set pin_step 0.192

# power grid
set rail_width 0.018
set m5_strap {width 0.120 pitch 5.4 offset 1.35}
set m6_strap {width 0.288 pitch 5.4 offset 2.7}
set m7_strap {width 0.544 pitch 10.8 offset 5.4}
set macro_m5_strap {width 0.120 pitch 2.0 offset 1.0}
set m6_m7_cut_pitch {0.34 0.08}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62

# regions; the ring clusters leave room for the hold buffers on ring_in
set mac_row_height 19.44
set region_channel 1.08
set region_density 0.45
set ring_logic_factor 1.5
set window_control_width 30.0
set window_control_registers {^u_window\.(remaining|level|near|head|tail|below|under_near|under_near_pushed|grant|load|slot_select|rotate_select)_q}

# scan
set scan_chain_count 16
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set reset_sync_flops {u_*_reset*.stage_*}
set scan_flop_pattern {^SDFHx[0-9]_ASAP7_75t_}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_strip_width 6.0
set scan_enable_port scan_en

# sides of the ports, for the pins and their check
set pin_sides {
    ring_in* west cfg_in* west cfg_clk west cfg_rst_n west
    ring_out* east cfg_out* east psum_* east
    wgt_* north scl_* north core_clk north core_rst_n north
    act_* south scan_* south test_mode south
}

# placed design
set utilization_margin 0.08
set slvt_share_limit 0.25
set top_routing_layer M7

# corners
set corners {SS FF}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_tree_options {}
set clock_root_delay {}
set macro_gate_offset 1.0

# repair after the tree
set setup_margin 20
set hold_margin 20

# slew and capacitance repair keeps this share (%) below the library limits
set electrical_margin 10

# routing
set route_adjustment 0.25

# repair on the extracted routes
set eco_setup_margin 60
set eco_hold_margin 12
set eco_rounds 1
set eco_hold_floor 0
set eco_hold_cell {}
# fillers of each threshold voltage, since a row's implant follows its cells
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $filler_cells TAPCELL_ASAP7_75t_R]

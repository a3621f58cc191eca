# settings of the 1.2 GHz grade, on top of the block's

# spare groups from the start, as in release 1.1: 12 groups of 31 cells
set tie_low_master TIELOx1_ASAP7_75t_R
set spare_groups {
    lane0 {^u_lane\\?\[0\\?\]\.u_mac\.}
    lane1 {^u_lane\\?\[1\\?\]\.u_mac\.}
    lane2 {^u_lane\\?\[2\\?\]\.u_mac\.}
    lane3 {^u_lane\\?\[3\\?\]\.u_mac\.}
    lane4 {^u_lane\\?\[4\\?\]\.u_mac\.}
    lane5 {^u_lane\\?\[5\\?\]\.u_mac\.}
    lane6 {^u_lane\\?\[6\\?\]\.u_mac\.}
    lane7 {^u_lane\\?\[7\\?\]\.u_mac\.}
    drain {^u_drain\.}
    ingress {^u_window\.(word|pending_states)_q}
    ring_node {^u_config\.(snapped|busy|request_toggle|command_)}
    ring_band {^u_ring\.stage_}
}
set spare_reach 20
set spare_window 8
set spare_cells {
    flop SDFHx1_ASAP7_75t_R 4
    nand NAND2x1_ASAP7_75t_R 8
    nor NOR2x1_ASAP7_75t_R 8
    inv INVx2_ASAP7_75t_R 6
    ao AO22x1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 2
}

# Stream boundary registers under their pins, the scale FIFO's first
# included. Each strip spans its pins and a margin, and is as tall as its
# flops need at the density, which leaves room for their hold buffers.
set boundary_regions {
    stream_ingress {^wgt_} {^u_window\.(u_ingress\\?\[[01]\\?\]\.beat_q|ingress_(read|write|count)_q|ready_q)}
    scale_input {^scl_} {^u_scales\.(input_data|input_valid|ready)_q}
}
set boundary_margin 10.0
set boundary_density 0.45

# the window's region ends below the ingress strip, so it is made wider
set window_control_width 42.0

# the bar at FF is +12 ps and the top level takes 4 to 6 ps of it
set eco_hold_margin 18

# Slew repair aims at 62% of the library limits (about 200 ps). At 90% the
# reset bypass net to the scale FIFO's ready output crossed 100 um with
# 230 ps, and the shift models' arc on it read 25 ps apart from the layout.
set electrical_margin 38

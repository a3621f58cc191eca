# settings of the power-recovery level, on top of the block's

# spare groups from the start, as in releases 1.1 and 1.5: 12 groups of 31 cells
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

# The tree aims at 60 ps of slew at the clock pins at SS, about 40 ps at TT,
# under sign-off's 60 ps limit there. Against the builder's own aim from the
# libraries it leaves out a level of buffers on most branches, and its mean
# arrival at the port registers stays at release 1.4's (run lp-tree).
set clock_tree_options {-max_slew 60}

# The tree reaches the register node's port registers about 20 ps earlier
# at SS than release 1.4's (run lp-5, sign-off's clocks check: cfg_clk 92.2 ps
# against 111.8 ps), and a BUFx16f after the root adds 19.7 ps at SS and
# 12.1 ps at FF in the layout tool's estimate (run lp-cfg-delay).
set clock_root_delay {cfg_clk BUFx16f_ASAP7_75t_L}

# Hold repair may use the kit's delay cells, which the block's bar on the
# weakest cells leaves out. One gives the delay of two to four buffers, so
# the chains on the inputs, ring_in's 288 bits among them, switch fewer cells.
set freed_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# The bar at FF is +12 ps and the top level takes 4 to 6 ps of it. Further
# ECO rounds put a delay cell before each end still under 18 ps after
# routing, because sign-off's extraction read a ring input 4.3 ps below the
# flow's (run release-1.6a: 12.0 ps against 16.3 ps).
set eco_hold_margin 18
set eco_rounds 3
set eco_hold_floor 18
set eco_hold_cell HB2xp67_ASAP7_75t_R

# slew repair at release 1.5's target, 62% of the library limits (about 200 ps)
set electrical_margin 38

# Spare flops take their domain's clock ahead of any clock gate. Behind a
# gate that only a write opens, a spare keeps its power-up state through
# reset, and sign-off's equivalence check cannot take it as constant.
set spare_free_clock 1

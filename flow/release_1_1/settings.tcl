source [file join [file dirname [info script]] .. settings.tcl]

# the ECO reads release 1.0's final layout and writes its own stages
set start_def $::env(START_DEF)
set build $::env(ECO_BUILD)

# table count logic: flags beside the stream window's table write, error
# bits with the register ring node's
set flag_anchor_registers {^u_window\.table_(data|address)_q}
set error_anchor_registers {^u_config\.errors}
set tie_low_master TIELOx1_ASAP7_75t_R
set eco_flop_master SDFHx1_ASAP7_75t_R

# spare groups, each placed at its region's anchor registers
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
# a group joins the chain at a flop within spare_reach um of the region's
# centre, where a window of spare_window um has the most free sites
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


# start
set start_def $::env(LP17_START)
set build $::env(LP17_BUILD)
set start_cells_file $build/start_cells.tsv
set start_fillers_file $build/start_fillers.tsv
set start_parasitics $build/start.spef
set start_slews_file $build/start_slews.tsv
set start_timing_file $build/start_timing.tsv

# The delay cells stay barred from every repair of this stage. Each size
# switches in about 250 ps at SS into 11.5 fF, so a new one would break the
# bound that the stage mends.
set freed_cells {}

# slew bound at SS, as the level's constraints set it (ps)
set slew_corner SS
set slew_bound 200.0

# Each driver of a net over the bound takes the smallest master of its
# ladder that brings every pin of the net under the bound less the sizing
# margin, on the start's extraction. A delay cell on a port is an input
# buffer here and takes the buffer ladder, and the hold round puts the delay
# back beside the sink.
set sizing_margin 35.0
set buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12}
set inverter_ladder {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11}
set ladder_suffix _ASAP7_75t_R
set delay_cell_pattern {^HB[1-4]xp67_ASAP7_75t_}
set repeater_master BUFx6f_ASAP7_75t_R

# On the extracted routes a driver still within this margin of the bound
# grows one more size, for at most a few rounds.
set routed_slew_margin 5.0
set slew_rounds 3

# The final hold round pads every end under the floor at FF, in both
# modes. The floor is the bar of 12 ps plus 8.9 ps, the most by which this
# timer read any end under 40 ps above sign-off on the held layout (its
# extraction reads about 10% more capacitance, and its reference pins for
# the input delays differ). It may be passed in as LP17_HOLD_FLOOR (ps).
set hold_corner FF
set setup_corner SS
set hold_floor 20.9
if {[info exists ::env(LP17_HOLD_FLOOR)] && $::env(LP17_HOLD_FLOOR) ne ""} {
    set hold_floor $::env(LP17_HOLD_FLOOR)
}

# The hold cell is placed at its sink and drives only the sink's pin, so a
# delay cell stays far under the bound there.
set hold_cell_master HB1xp67_ASAP7_75t_R
set hold_rounds 4
set hold_miss_limit 400

# bars of the final layout
set eco_setup_margin 60.0
set eco_hold_margin 12.0

# routing
set reroute_attempts 3

# routing level of the clock tree's lowest layer (M4), from which the held
# clock wires keep their rule's spacing
set clock_bottom_level 4

# files passed from stage to stage
set change_file $build/eco_cells.tsv
set nets_file $build/eco_nets.tsv
set placed_slews_file $build/eco_place_slews.tsv
set routed_cells_file $build/eco_routed_cells.tsv
set routed_nets_file $build/eco_routed_nets.tsv

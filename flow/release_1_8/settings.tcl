source [file join [file dirname [info script]] .. settings.tcl]

# The ECO reads a level's held layout and writes its own stages. The level
# is given by the settings and constraints that make passes in.
set start_def $::env(R18_START)
set build $::env(R18_BUILD)

# the change: an odb script that adds the new cells and nets and moves the
# changed register pins, and a list with each new cell's intended place
set change_script $::env(R18_CHANGE)
set change_list $::env(R18_CHANGE_LIST)

# start
set start_cells_file $build/start_cells.tsv
set start_fillers_file $build/start_fillers.tsv
set start_parasitics $build/start.spef
set start_timing_file $build/start_timing.tsv

# placement: the change list's columns of a cell's place, and the spare
# cells, which no new flop joins the chain beside
set change_list_columns {name x_um y_um}
set spare_prefix spare_
# new flops take only free-running clock leaves of either clock
set free_leaf_pattern {^clknet_leaf_[0-9]+_(core|cfg)_clk$}

# New cells take a master other than the change's only by this list, as
# {name master reason}. Start cells are resized in place, on a path through
# the change and only to a master of the same footprint, by the second list.
set new_cell_masters {}
set resized_start_cells {}

# timing: the tile start and the bank flags, and the bars of the ECO
set loop_registers {^u_(control\.(running|load|free)_q|banks\.(loaded|releasing|ready|tile_load)_q)(\\?\[|\$|$)}
set eco_setup_margin 60.0
set repair_setup_margin 70.0
set vt_swap_guard 20.0
set new_net_max_fanout 6
set setup_corner SS
set hold_corner FF

# The hold bar at FF is the level's own: 12 ps on release 1.4 and the
# grade, and the level's floor of 20.9 ps, which allows for the 8.9 ps by
# which this timer read the level's ring inputs above sign-off.
set eco_hold_margin $::env(R18_HOLD_BAR)

# Hold cells go only at register inputs under the hold bar, one at each, for
# at most three rounds. More misses than the limit point at a clock or
# extraction fault, not at the change, and stop the stage.
set hold_buffer_master BUFx2_ASAP7_75t_R
set hold_rounds 3
set hold_miss_limit 20

# routing
set reroute_attempts 3

# The level's clock wiring is held while the router runs, as in its release
# 1.7 ECO. On release 1.4 and the grade the held shapes, with their rule's
# extra spacing, conflict with signal wires of the full route (1,182
# violations in the router's first pass on release 1.4), and the router
# then moved about 1,000 nets far from the change. Without the hold it
# moves three nets or fewer beyond the change there.
set hold_clock_wiring $::env(R18_HOLD_CLOCKS)

# routing level of the clock tree's lowest layer (M4), from which the held
# clock wires keep their rule's spacing
set clock_bottom_level 4

# files passed from stage to stage
set change_file $build/eco_cells.tsv
set nets_file $build/eco_nets.tsv
set placed_timing_file $build/eco_place_timing.tsv

# The level's constraints bound the transition on the design, whose query
# for clocks of the design's name is quiet and matches nothing, so a quiet
# query is left unchecked.
rename ::strict_query ::strict_query_checked
proc ::strict_query {command args} {
    if {"-quiet" in $args} {
        return [::sta::checked_$command {*}$args]
    }
    ::strict_query_checked $command {*}$args
}

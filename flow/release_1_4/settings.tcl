source [file join [file dirname [info script]] .. settings.tcl]

# the ECO reads release 1.2's held layout and writes its own stages
set start_def $::env(R14_START)
set build $::env(R14_BUILD)

# the change: an odb script that adds the new cells and nets and moves the
# changed register pins, and a list with each new cell's intended place
set change_script $::env(R14_CHANGE)
set change_list $::env(R14_CHANGE_LIST)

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

# timing: the window's grant, pointer and level loop, and the bars of the ECO
set loop_registers {^u_window\.(head|level|below|under_near|under_near_pushed|near|remaining|slot_select|rotate_select|word)_q(\\?\[|\$)}
set eco_setup_margin 60.0
set eco_hold_margin 12.0
set repair_setup_margin 70.0
set vt_swap_guard 20.0
set new_net_max_fanout 6
set setup_corner SS
set hold_corner FF

# Hold cells go only at register inputs under the hold bar, one at each, for
# at most three rounds. More misses than the limit point at a clock or
# extraction fault, not at the change, and stop the stage.
set hold_buffer_master BUFx2_ASAP7_75t_R
set hold_rounds 3
set hold_miss_limit 20

# routing
set reroute_attempts 3

# files passed from stage to stage
set change_file $build/eco_cells.tsv
set nets_file $build/eco_nets.tsv
set placed_timing_file $build/eco_place_timing.tsv

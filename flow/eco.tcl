source [file join [file dirname [info script]] corners.tcl]

load_corners $build/5_2_route.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# Repair at global route works on estimated wires: the short port paths
# lose about 15 ps of hold once extracted, and the clock tree's extracted
# skew moves setup. The routed block is repaired again on its extracted
# parasitics, and only the nets of changed cells are rerouted. A round can
# leave an end short of hold once its new cells are placed and routed, so
# where the settings allow more rounds, the block is extracted again and
# each end under the floor gets a delay cell.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    if {$round == 1} {
        report_corner_timing "detailed route"
    } else {
        set worst_hold [sta::worst_slack -min -scene FF]
        puts [format "eco round %d: worst hold at FF %.1f ps, floor %.1f ps" $round $worst_hold $eco_hold_floor]
        if {$worst_hold >= $eco_hold_floor} break
    }

    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    if {$round == 1} {
        repair_timing -hold -hold_margin $eco_hold_margin
    } else {
        # one delay cell before each end under the floor, since the repair
        # pads every input path again to mend one end
        set padded 0
        foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $eco_hold_floor \
            -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            if {[get_property $end is_port]} {
                error "hold end [get_full_name $end] is a port, which a delay cell cannot pad"
            }
            insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_full_name $end] \
                -buffer_name eco_hold -net_name eco_hold_net
            incr padded
        }
        puts "eco round $round: $padded ends padded with $eco_hold_cell"
    }

    # only new and resized cells move while they are legalized
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $existing $name] && [lindex [dict get $existing $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    connect_supplies
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    puts "eco: [llength $changed] cells added or resized"

    # the nets of every added, resized or moved cell are routed again
    set rerouted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $existing $name] && [dict get $existing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr rerouted
            }
        }
    }
    puts "eco: $rerouted more nets rerouted"
    global_route -end_incremental
    set bottom_layer [lindex [split $signal_layers -] 0]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer \
        -output_drc $build/reports/eco_drc.rpt -verbose 1
}
write_stage 5_3_eco

set report [open $build/reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
    error "$markers router violations are left after the ECO"
}

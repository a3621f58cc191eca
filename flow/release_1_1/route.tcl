set here [file dirname [info script]]
source [file join $here .. corners.tcl]
source [file join $here settings.tcl]

load_corners $build/eco_place.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
file mkdir $build/reports

# the ECO's own cells, by the names the place stage gave them
proc is_new {name} {
    regexp {^(eco_|spare_|u_window\.table_flags_q|u_config\.errors(_snapshot)?\\?\[3\\?\])} $name
}
set new_cells {}
foreach inst [$block getInsts] {
    if {[is_new [$inst getName]]} {
        lappend new_cells $inst
    }
}

# every net of a new cell is routed again, and no other
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
set rerouted {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
puts "ECO: [llength $new_cells] new cells, [dict size $rerouted] nets routed again"
estimate_parasitics -global_routing
report_corner_timing "ECO global route"

set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer \
    -output_drc $build/reports/eco_route_drc.rpt -verbose 1
write_stage eco_route

set report [open $build/reports/eco_route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
    error "$markers router violations are left after the ECO"
}

source [file join [file dirname [info script]] corners.tcl]

load_corners $build/4_cts.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
file mkdir $build/reports

# global route; an overflow stops the stage here
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing "global route"

# repair on the routes, then route the changed nets again
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# timing repair adds buffers of its own, so the slew is checked again last
repair_electrical
connect_supplies
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_timing "global route repair"
check_vt_share
write_stage 5_1_global_route
write_guides $build/5_1_global_route.guide

# The technology LEF has no antenna rules and the library no diode, so a
# violation here could not be repaired and stops the stage.
if {[check_antennas -report_file $build/reports/antenna.rpt]} {
    error "antenna violations on the global routes"
}

# detailed route up to M7; M8 and M9 belong to the top level
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer \
    -output_drc $build/reports/route_drc.rpt -verbose 1
write_stage 5_2_route

# a route with violations is kept for a look, and stops the flow
set report [open $build/reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
    error "$markers router violations are left"
}

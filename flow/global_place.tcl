source [file join [file dirname [info script]] common.tcl]

load_stage $build/2_floorplan.def
read_constraints $::env(FUNC_SDC)

# a buffer at every port; the test inputs have case values in function,
# which would leave them out
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports
keep_port_buffers
set_case_analysis 0 $test_ports
connect_supplies

source [file join [file dirname [info script]] regions.tcl]

# first placement, by timing, for the scan order
global_placement -timing_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# spare cell groups, where the settings ask for them, on the chains just stitched
if {[info exists spare_groups]} {
    source [file join [file dirname [info script]] spares.tcl]
}
keep_port_buffers
check_constraints

# scan_en has a case value in function, so repair would leave it one net;
# free it while the design is repaired, to give it a buffer tree
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
connect_supplies

# placement again with the chains, latches and buffers
global_placement -timing_driven -incremental -density $place_density
repair_design
connect_supplies

report_stage_timing "global placement"
write_stage 3_global_place

source [file join [file dirname [info script]] corners.tcl]

load_corners $build/5_3_eco.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

check_vt_share
filler_placement $filler_cells
connect_supplies
check_placement
check_supplies
report_design_area

# the database is written before extraction, which drops the router's patches
write_def $build/6_final.def
write_verilog -remove_cells $physical_cells $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing "final"

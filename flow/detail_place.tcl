source [file join [file dirname [info script]] common.tcl]

load_stage $build/3_global_place.def
read_constraints $::env(FUNC_SDC)

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
connect_supplies
detailed_placement
optimize_mirroring
check_placement

check_constraints
check_supplies
check_vt_share
report_stage_timing "detailed placement"
write_stage 3_place

# the constraints of one mode as they resolve on the final layout, so that
# the views need no helper of the sign-off command
source [file join [file dirname [info script]] common.tcl]

set mode $::env(VIEW_MODE)
read_physical
read_libraries
read_def $build/6_final.def
read_spef $build/views/${design}_SS.spef
set ::clock_tree_built 1
read_constraints $::env([string toupper $mode]_SDC)
write_sdc $build/views/${design}_$mode.sdc

# hand-off views of the final layout at one corner. A session with both
# corners loaded would give the fast model the slow clock-to-output.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_physical
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $build/6_final.def
source $platform/setRC.tcl

# The model's arcs must not include the driving cell that the constraints
# put on every input, clocks too, so the views read a copy without it.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set model_sdc $views/${design}_model.sdc
set target [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $target
set ::clock_tree_built 1
read_constraints $model_sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# corner-free views, written once
if {$corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/6_final.v $views/$design.v
}

# hand-off views of the final layout at one corner and in one mode. A session
# with both corners loaded would give the fast model the slow clock-to-output.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views

read_physical
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $build/6_final.def
source $platform/setRC.tcl

# The model's arcs must not include the driving cell that the constraints
# put on every input, clocks too, so the views read a copy without it. Both
# corners write the same copy, so each writes its own and renames it into
# place, which a parallel make cannot catch half written.
set source [open $::env([string toupper $mode]_SDC)]
set text [read $source]
close $source
if {$mode eq "func"} {
    set model_name ${design}_$corner
    set model_sdc $views/${design}_model.sdc
} else {
    set model_name ${design}_${mode}_$corner
    set model_sdc $views/${design}_${mode}_model.sdc
}
set session_sdc $model_sdc.$corner
set target [open $session_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $target
set ::clock_tree_built 1
read_constraints $session_sdc
file rename -force $session_sdc $model_sdc

# The functional session extracts the corner's parasitics, and the other
# modes read them from the views, so every model of a corner has the same.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
}
read_spef $views/${design}_$corner.spef
write_timing_model -library_name $model_name $views/$model_name.lib

# corner-free views, written once
if {$mode eq "func" && $corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/6_final.v $views/$design.v
}

source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] taps.tcl]
source [file join [file dirname [info script]] power.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

write_stage 2_floorplan

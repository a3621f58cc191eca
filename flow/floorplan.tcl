source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints $::env(FUNC_SDC)

# outline from the synthesized area, with every flop counted at its scan size
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    foreach {flop scan} $scan_swap {
        if {[string match ${flop}_* $name]} {
            set master [$db findMaster [string map [list $flop $scan] $name]]
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] taps.tcl]
source [file join [file dirname [info script]] power.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

write_stage 2_floorplan

set here [file dirname [info script]]
source [file join $here .. corners.tcl]
source [file join $here settings.tcl]

load_corners $start_def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# every start cell keeps its place; fillers go and come back at the end
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

source [file join $here logic.tcl]
source [file join $here spares.tcl]
connect_supplies

# A new cell placed inside a placement region joins its group, since the
# legalizer keeps every other cell out of a region.
set joined 0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
                incr joined
            }
        }
    }
}
puts "new cells: [llength $new_cells], $joined of them in placement regions"

# only the new cells move while they are legalized
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        puts "moved or changed: $name"
        incr moved
    }
}
if {$moved} {
    error "$moved start cells moved or changed"
}

# the spare table: each group's cells and the box they were legalized into
set spare_file [open $build/spares.tsv w]
puts $spare_file "group\tclock\tleaf\tchain_next\tcells\tflops\tx0_um\ty0_um\tx1_um\ty1_um"
foreach entry $spare_table {
    lassign $entry group clock leaf next cells
    set box {}
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match spare_${group}_* [$inst getName]]} continue
        set cell [$inst getBBox]
        set cell_box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        if {$box eq ""} {
            set box $cell_box
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $cell_box 0])}] [expr {min([lindex $box 1], [lindex $cell_box 1])}] \
                [expr {max([lindex $box 2], [lindex $cell_box 2])}] [expr {max([lindex $box 3], [lindex $cell_box 3])}]]
        }
        if {[[$inst getMaster] isSequential]} {
            incr flops
        }
    }
    puts $spare_file [format "%s\t%s\t%s\t%s\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $group $clock $leaf $next $cells $flops \
        {*}[lmap value $box { expr {double($value) / $dbu} }]]
}
close $spare_file

estimate_parasitics -placement
report_corner_timing "ECO placement"
check_vt_share
write_stage eco_place

# lane row: mirrored pairs [table MY][lane logic][lane logic][table R0], with
# the bank pair at the centre, each macro's pin edge facing its logic
set tables {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    if {[regexp {u_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        lappend tables [list $lane $name]
    } else {
        lappend banks $name
    }
}
set tables [lmap entry [lsort -integer -index 0 $tables] { lindex $entry 1 }]
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2 || [llength $tables] % 2} {
    error "expected two bank macros and an even number of table macros, found [llength $banks] and [llength $tables]"
}

set pairs {}
foreach {west east} $tables {
    lappend pairs [list $west $east]
}
set pairs [linsert $pairs [expr {[llength $pairs] / 2}] $banks]

set macro [$db findMaster $macro_master]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# the macro row stands on the ring band, whose wires use M4 and M6
set macro_y [expr {$core_y + ceil($ring_band_height / $row_height) * $row_height}]
if {$core_y + $core_height - $macro_y - $macro_height < $least_ingress_height} {
    error "no room for the ingress band above the macro row"
}

# the outer macros stand on the core edge, so no short rows are left there;
# neighbouring pairs meet back to back with one halo between them
set pair_width [expr {$core_width / [llength $pairs]}]
set gap [expr {$macro_halo / 2}]
for {set index 0} {$index < [llength $pairs]} {incr index} {
    lassign [lindex $pairs $index] west east
    set west_x [expr {$core_x + $index * $pair_width + ($index > 0 ? $gap : 0)}]
    set east_x [expr {$core_x + ($index + 1) * $pair_width - $macro_width - ($index < [llength $pairs] - 1 ? $gap : 0)}]
    set west_x [expr {round($west_x / $site_width) * $site_width}]
    set east_x [expr {round($east_x / $site_width) * $site_width}]
    place_macro -macro_name $west -location [list $west_x $macro_y] -orientation MY
    place_macro -macro_name $east -location [list $east_x $macro_y] -orientation R0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

# Inclusive regions hold each lane's registers beside its macro and the ring
# segment's two stages in the south band. Clock gates join no group, so that
# the tree can move them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($region_channel * $dbu)}]

# boxes shrink to whole sites and rows
proc snap_up {value step origin} {
    expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}
}

proc snap_down {value step origin} {
    expr {$origin + int(floor(double($value - $origin) / $step)) * $step}
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
        lappend registers $inst
    }
}

proc add_region {name box pattern} {
    lassign $box x0 y0 x1 y1
    set x0 [snap_up $x0 $::site [$::core xMin]]
    set x1 [snap_down $x1 $::site [$::core xMin]]
    set y0 [snap_up $y0 $::row [$::core yMin]]
    set y1 [snap_down $y1 $::row [$::core yMin]]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst $::registers {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "region $name holds no register"
    }
}

# macro row and the tables by lane
set macros {}
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    lappend macros $inst
    if {[regexp {u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        lappend tables [list $lane $inst]
    }
}
set macro_bottom [[[lindex $macros 0] getBBox] yMin]
set macro_top [[[lindex $macros 0] getBBox] yMax]
set mac_top [expr {$macro_bottom - $halo}]
set mac_bottom [snap_up [expr {$mac_top - round($mac_row_height * $dbu)}] $row [$core yMin]]

# decode beside the pin edge, MACs below the macro and the same half strip
foreach entry [lsort -integer -index 0 $tables] {
    lassign $entry lane table
    set box [$table getBBox]
    set pins_east [expr {[[[$table findITerm clk] getBBox] xCenter] > [$box xCenter]}]
    if {$pins_east} {
        set pin_edge [$box xMax]
        set back_edge [$box xMin]
        set facing [$core xMax]
        foreach macro $macros {
            set edge [[$macro getBBox] xMin]
            if {$edge >= $pin_edge && $edge < $facing} { set facing $edge }
        }
        set middle [expr {($pin_edge + $facing) / 2 - $channel / 2}]
        set decode [list [expr {$pin_edge + $halo}] $macro_bottom $middle $macro_top]
        set mac [list $back_edge $mac_bottom $middle $mac_top]
    } else {
        set pin_edge [$box xMin]
        set back_edge [$box xMax]
        set facing [$core xMin]
        foreach macro $macros {
            set edge [[$macro getBBox] xMax]
            if {$edge <= $pin_edge && $edge > $facing} { set facing $edge }
        }
        set middle [expr {($pin_edge + $facing) / 2 + $channel / 2}]
        set decode [list $middle $macro_bottom [expr {$pin_edge - $halo}] $macro_top]
        set mac [list $middle $mac_bottom $back_edge $mac_top]
    }
    add_region lane${lane}_decode $decode "^u_lane\\\\?\\\[$lane\\\\?\\\]\\.u_decode\\."
    add_region lane${lane}_mac $mac "^u_lane\\\\?\\\[$lane\\\\?\\\]\\.u_mac\\."
}

# ring stages at a third and two thirds of the width, under the MAC row
set ring_flop_area 0.0
foreach inst $registers {
    if {[string match u_ring.stage_first* [$inst getName]]} {
        set master [$inst getMaster]
        set ring_flop_area [expr {$ring_flop_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set ring_bottom [$core yMin]
set ring_top [expr {$mac_bottom - $channel}]
set ring_width [expr {$ring_flop_area * $ring_logic_factor / $region_density / ($ring_top - $ring_bottom)}]
foreach {stage third} {first 1 second 2} {
    set centre [expr {[$core xMin] + [$core dx] * $third / 3}]
    add_region ring_$stage [list [expr {round($centre - $ring_width / 2)}] $ring_bottom \
        [expr {round($centre + $ring_width / 2)}] $ring_top] "^u_ring\\.stage_$stage"
}

# The window's grant and level registers take a request from every lane, so
# they sit at the centre of the ingress band, where the farthest lane is
# half the width away.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set window_width [expr {round($window_control_width * $dbu)}]
set window_top [$core yMax]

# Where the settings ask for them, the stream inputs' first registers and the
# ports' buffers stand in strips along the north edge under their pins, sized
# by their area, so that each input is a short hop and the way to the logic
# is timed between registers. The window's region then ends below the strip.
if {[info exists boundary_regions]} {
    foreach {name ports pattern} $boundary_regions {
        set pin_x {}
        set port_buffers {}
        foreach bterm [$block getBTerms] {
            if {![regexp $ports [$bterm getName]]} continue
            foreach pin [$bterm getBPins] {
                lappend pin_x [[$pin getBBox] xCenter]
            }
            set loads [[$bterm getNet] getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                lappend port_buffers [[lindex $loads 0] getInst]
            }
        }
        if {![llength $pin_x]} {
            error "boundary region $name: no pin matches $ports"
        }

        # the ports' own buffers stand in the strip too, between pin and register
        set members $port_buffers
        foreach inst $registers {
            if {[regexp $pattern [$inst getName]]} {
                lappend members $inst
            }
        }
        set cell_area 0.0
        foreach inst $members {
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
        set margin [expr {round($boundary_margin * $dbu)}]
        set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$pin_x] - $margin)}]
        set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$pin_x] + $margin)}]
        set height [expr {max($row, round($cell_area / $boundary_density / ($x1 - $x0)))}]
        set y0 [snap_down [expr {[$core yMax] - $height}] $row [$core yMin]]
        add_region $name [list $x0 $y0 $x1 [$core yMax]] $pattern
        foreach inst $port_buffers {
            [$block findGroup $name] addInst $inst
        }
        if {$x1 > $centre - $window_width / 2 && $x0 < $centre + $window_width / 2} {
            set window_top [expr {min($window_top, $y0 - $channel)}]
        }
    }
}
add_region window_control [list [expr {$centre - $window_width / 2}] [expr {$macro_top + $halo}] \
    [expr {$centre + $window_width / 2}] $window_top] $window_control_registers

# The placer keeps every cell outside a group out of its region, inclusive or
# not, so the logic that feeds the registers of one group only joins it too.
# Port buffers stay free, beside their pins.
set owner {}
set cells {}
foreach group [$block getGroups] {
    set name [$group getName]
    set queue {}
    foreach inst [$group getInsts] {
        set data [$inst findITerm D]
        if {$data eq "NULL"} continue
        set net [$data getNet]
        if {$net ne "NULL"} {
            lappend queue $net
        }
    }
    set seen {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        foreach iterm [[lindex $queue $index] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            set cell_name [$cell getName]
            set master [$cell getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $seen $cell_name]} continue
            dict set seen $cell_name 1
            dict set cells $cell_name $cell
            if {[dict exists $owner $cell_name] && [dict get $owner $cell_name] ne $name} {
                dict set owner $cell_name ""
            } else {
                dict set owner $cell_name $name
            }
            foreach input [$cell getITerms] {
                set net [$input getNet]
                if {[$input isInputSignal] && $net ne "NULL"} {
                    if {[llength [$net getBTerms]]} {
                        dict set owner $cell_name ""
                    }
                    lappend queue $net
                }
            }
        }
    }
}
dict for {cell_name name} $owner {
    if {$name ne ""} {
        [$block findGroup $name] addInst [dict get $cells $cell_name]
    }
}

foreach group [$block getGroups] {
    set area 0.0
    set flops 0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isSequential]} {
            incr flops
        }
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    puts [format "region %s: %.2f %.2f %.2f %.2f um, %d flops, %d cells, density %.2f" [$group getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
        $flops [llength [$group getInsts]] [expr {$area / ([$box getDX] * double([$box getDY]))}]]
}

# holds a placed design to the floorplan and scan targets of the flow's settings
source [file join [file dirname [info script]] .. flow common.tcl]

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/3_place.def"}]
load_stage $def
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
    puts "FAIL $text"
    incr ::faults
}

proc um {value} {
    expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# outline: the reserved die, its aspect, and the core inside the margin
set die [$block getDieArea]
set die_x [um [$die dx]]
set die_y [um [$die dy]]
if {abs($die_x - $die_width) > 0.0005 || abs($die_y - $die_height) > 0.0005} {
    fault [format "die is %.3f x %.3f um, the outline is %.3f x %.3f" $die_x $die_y $die_width $die_height]
}
set ratio [expr {$die_x / $die_y}]
if {abs($ratio - $aspect_ratio) > $aspect_tolerance * $aspect_ratio} {
    fault [format "die aspect %.4f against %.1f" $ratio $aspect_ratio]
}
if {abs($core_x - $core_margin) > 0.0005 || abs($core_y - $core_margin) > 0.0005 ||
    abs($core_width - ($die_x - 2 * $core_margin)) > 0.0005 || abs($core_height - ($die_y - 2 * $core_margin)) > 0.0005} {
    fault [format "core %.3f x %.3f um at (%.3f, %.3f) is not the die less %.2f um" $core_width $core_height $core_x $core_y $core_margin]
}
puts [format "die %.3f x %.3f um (%.1f um2), aspect %.4f; core %.3f x %.3f um (%.1f um2)" \
    $die_x $die_y [expr {$die_x * $die_y}] $ratio $core_width $core_height [expr {$core_width * $core_height}]]

# fillers take no part in the utilization; a metal-only release keeps
# release 1.1's, so its final layout holds them
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $filler_cells} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "utilization %.1f%% (planned %.0f%% at synthesis)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
if {$utilization < $core_utilization - 0.01 || $utilization > $core_utilization + $utilization_margin} {
    fault [format "utilization %.3f outside %.2f to %.2f" $utilization $core_utilization [expr {$core_utilization + $utilization_margin}]]
}

# macros: upright, legal, in pairs facing their logic, above the ring band
set row [list]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fault "macro $name is $orient, not R0 or MY"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fault "macro $name is outside the core"
    }
    if {[um [$box yMin]] < $core_y + $ring_band_height - 0.001} {
        fault "macro $name reaches into the ring band"
    }
    lappend row [list [$box xMin] $inst]
}
set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
for {set index 0} {$index < [llength $row]} {incr index} {
    set inst [lindex $row $index]
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
        fault "macro [$inst getName] is [$inst getOrient]; the pair pattern wants $wanted"
    }
    if {$index > 0 && [[$inst getBBox] xMin] < [[[lindex $row [expr {$index - 1}]] getBBox] xMax]} {
        fault "macro [$inst getName] overlaps its neighbour"
    }
}
set centre [expr {[llength $row] / 2}]
foreach inst [lrange $row [expr {$centre - 1}] $centre] {
    if {[regexp {u_lane} [$inst getName]]} {
        fault "the centre pair holds [$inst getName], not the banks"
    }
}

# keep-outs: no standard cell within the halo of a macro
set halo [expr {round(($macro_halo - 0.001) * $dbu)}]
set row_bottom [expr {[lindex [lsort -integer [lmap macro $macros { [$macro getBBox] yMin }]] 0] - $halo}]
set row_top [expr {[lindex [lsort -integer [lmap macro $macros { [$macro getBBox] yMax }]] end] + $halo}]
foreach inst $cells {
    set box [$inst getBBox]
    if {[$box yMax] <= $row_bottom || [$box yMin] >= $row_top} continue
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            fault "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# pins: side, layers, and ring pins paired by bit
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}
proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            return [[$shape getTechLayer] getName]
        }
    }
    return ""
}
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne $top_routing_layer} {
                    fault "supply pin $name on [[$shape getTechLayer] getName], not $top_routing_layer"
                }
            }
        }
        continue
    }
    set layer [pin_layer $bterm]
    if {$layer eq ""} {
        fault "port $name has no pin"
        continue
    }
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fault "port $name on $layer, above $top_routing_layer"
    }
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        fault "port $name has no side in the settings"
    } elseif {[pin_side $bterm] ne $wanted} {
        fault "port $name is on the [pin_side $bterm] side, not $wanted"
    }
}
foreach bterm [$block getBTerms] {
    if {![regexp {^ring_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set partner [$block findBTerm "ring_out\[$bit\]"]
    set in_box [$bterm getBBox]
    set out_box [$partner getBBox]
    if {[$in_box yMin] != [$out_box yMin] || [pin_layer $bterm] ne [pin_layer $partner]} {
        fault "ring_in\[$bit\] and ring_out\[$bit\] differ in track or layer"
    }
    if {[pin_layer $bterm] ni $ring_pin_layers || [um [$in_box yMax]] > $core_y + $ring_band_height} {
        fault "ring_in\[$bit\] is not in the ring band on [join $ring_pin_layers { or }]"
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match cfg_in_* $name]} continue
    set partner [$block findBTerm [string map {cfg_in_ cfg_out_} $name]]
    if {$partner eq "NULL"} {
        fault "$name has no partner on the east edge"
        continue
    }
    set in_box [$bterm getBBox]
    set out_box [$partner getBBox]
    if {[$in_box yMin] != [$out_box yMin] || [$in_box dy] != [$out_box dy] || [pin_layer $bterm] ne [pin_layer $partner]} {
        fault "$name and [$partner getName] differ in track, width or layer"
    }
}

# routing layers: no supply wire above the top layer
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fault "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
if {$signal_layers ne "M2-$top_routing_layer"} {
    fault "signal layers $signal_layers do not end at $top_routing_layer"
}

# scan chains, once stitched: each from its scan_in to its scan_out through
# buffers, crossing clocks only behind a lockup latch
set domain [register_domains]
set captures [crossing_captures $domain]
set scan_flops {}
foreach inst $cells {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match $reset_sync_flops [$inst getName]]} {
        fault "flop [$inst getName] is no scan flop"
    }
}
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}

# the next scan element from a net: an SI pin, a lockup latch, or the port,
# looked for through buffers and inverters
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

if {$stitched == 0} {
    puts "scan chains not stitched yet"
} else {
    set seen {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [$port getNet]
        set steps [next_in_chain $net]
        set length 0
        set clock ""
        set latched 0
        set last ""
        while 1 {
            if {[llength $steps] != 1} {
                fault "chain $chain breaks after $length flops at net [$net getName]: [llength $steps] next elements"
                break
            }
            lassign [lindex $steps 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} {
                    fault "chain $chain ends on $item"
                }
                break
            }
            if {$kind eq "latch"} {
                set latched 1
                set net [[$item findITerm Q] getNet]
                set steps [next_in_chain $net]
                continue
            }
            set name [$item getName]
            if {[dict exists $seen $name]} {
                fault "$name is on two chains"
                break
            }
            dict set seen $name $chain
            set here [dict get $domain $name]
            if {$length == 0 && $here ne "core_clk"} {
                fault "chain $chain starts on $name, which is on $here, not core_clk"
            }
            if {$clock ne "" && $here ne $clock && !$latched} {
                fault "chain $chain crosses from $clock to $here at $name without a lockup latch"
            }
            set clock $here
            set latched 0
            set last $item
            incr length
            set net [[$item findITerm QN] getNet]
            set steps [next_in_chain $net]
        }
        if {$last ne "" && [dict get $domain [$last getName]] ne "core_clk"} {
            fault "chain $chain ends on [$last getName], which is on [dict get $domain [$last getName]], not core_clk"
        }
        if {$last ne "" && [dict exists $captures [$last getName]]} {
            fault "chain $chain ends on the synchronizer stage [$last getName]"
        }
        puts "chain $chain: $length flops"
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        fault "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"
    }
}

if {$faults} {
    error "floorplan check: $faults faults"
}
puts "floorplan check passed"

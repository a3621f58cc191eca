# New connections only. In a scratch database every existing net is held as
# special wiring, so the router can neither move nor reroute it; a net that
# gains pins is reached through a port laid on a piece of its own wire. The
# wiring of the new connections is spliced into the layout afterwards.
set here [file dirname [info script]]
source [file join $here .. common.tcl]
source [file join $here settings.tcl]

read_physical
read_def $build/change.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# pins added to and removed from each net, with their shapes
set added {}
set removed {}
set changes [open $build/changes.tsv]
gets $changes
while {[gets $changes line] >= 0} {
    lassign [split $line \t] action net inst pin shapes
    dict lappend [expr {$action eq "add" ? "added" : "removed"}] $net [list $inst $pin $shapes]
}
close $changes

source [file join $here shapes.tcl]

# each shape of a net's wire as {kind layers boxes via}: a via lists the
# boxes of its metal layers
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            set boxes {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            lappend shapes [list via $boxes $via $x $y]
        } else {
            lappend shapes [list wire [list [list [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] NULL 0 0]
        }
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $iterator
    return $shapes
}

proc touches_pins {shape pins} {
    foreach box [lindex $shape 1] {
        set layer [lindex $box 0]
        foreach pin $pins {
            foreach pin_box [lindex $pin 2] {
                if {[lindex $pin_box 0] eq $layer && [overlaps [lrange $box 1 end] [lrange $pin_box 1 end]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc shapes_touch {a b} {
    foreach box [lindex $a 1] {
        foreach other [lindex $b 1] {
            if {[lindex $box 0] eq [lindex $other 0] && [touches [lrange $box 1 end] [lrange $other 1 end]]} {
                return 1
            }
        }
    }
    return 0
}

# After a cut, wire that served only the removed pins dangles. It goes too,
# from the cut back to the next branch, so that the pins can be reached
# again: a shape beside a removed one goes when the shapes it touches still
# touch one another without it. Only the change layers lose shapes, and a
# shape that lands on a via to a kept layer stays, so that no landing is
# left too small.
proc dangling {shapes cut pins} {
    set count [llength $shapes]
    set kept {}
    for {set index 0} {$index < $count} {incr index} {
        if {$index ni $cut} {
            lappend kept $index
        }
    }
    set fixed {}
    foreach index $kept {
        set shape [lindex $shapes $index]
        if {[touches_pins $shape $pins]} {
            lappend fixed $index
            continue
        }
        foreach box [lindex $shape 1] {
            if {[lindex $box 0] ni $::change_layers} {
                lappend fixed $index
                break
            }
        }
    }
    set removed $cut
    set pruned {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach index $kept {
            if {$index in $fixed} continue
            set shape [lindex $shapes $index]
            set beside 0
            foreach other $removed {
                if {[shapes_touch $shape [lindex $shapes $other]]} {
                    set beside 1
                    break
                }
            }
            if {!$beside} continue
            set neighbours {}
            set holds 0
            foreach other $kept {
                if {$other == $index || ![shapes_touch $shape [lindex $shapes $other]]} continue
                lappend neighbours $other
                if {$other in $fixed && ![touches_pins [lindex $shapes $other] $pins]} {
                    set holds 1
                }
            }
            if {![joined $shapes $neighbours]} continue
            if {$holds} {
                set ::stub 1
                continue
            }
            lappend pruned $index
            lappend removed $index
            set kept [lsearch -all -inline -exact -not $kept $index]
            set changed 1
        }
    }
    return $pruned
}

# whether shapes form one group by touching one another
proc joined {shapes members} {
    if {[llength $members] < 2} {
        return 1
    }
    set reached [list [lindex $members 0]]
    set queue $reached
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach other $members {
            if {$other ni $reached && [shapes_touch [lindex $shapes $current] [lindex $shapes $other]]} {
                lappend reached $other
                lappend queue $other
            }
        }
    }
    expr {[llength $reached] == [llength $members]}
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_shapes $iterm]]
    }
    return $pins
}

proc centre_of {pins} {
    set x 0.0
    set y 0.0
    set count 0
    foreach pin $pins {
        foreach box [lindex $pin 2] {
            lassign $box layer x1 y1 x2 y2
            set x [expr {$x + ($x1 + $x2) / 2.0}]
            set y [expr {$y + ($y1 + $y2) / 2.0}]
            incr count
        }
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# A tap takes a piece of tap_length from a straight wire on the tap layers,
# nearest the new pins and clear of the net's other shapes.
proc tap_piece {shapes pins} {
    set length [expr {round($::tap_length * $::dbu)}]
    set clearance [expr {round($::tap_clearance * $::dbu)}]
    lassign [centre_of $pins] cx cy
    set best {}
    set index 0
    foreach shape $shapes {
        lassign $shape kind boxes
        incr index
        if {$kind ne "wire"} continue
        lassign [lindex $boxes 0] layer x1 y1 x2 y2
        if {$layer ni $::tap_layers} continue
        set horizontal [expr {($x2 - $x1) > ($y2 - $y1)}]
        if {$horizontal} {
            set low $x1
            set high $x2
            set target $cx
        } else {
            set low $y1
            set high $y2
            set target $cy
        }
        if {$high - $low < $length + 2 * $clearance} continue
        set start [expr {round($target - $length / 2.0)}]
        set start [expr {max($low + $clearance, min($start, $high - $clearance - $length))}]
        if {$horizontal} {
            set piece [list $layer $start $y1 [expr {$start + $length}] $y2]
        } else {
            set piece [list $layer $x1 $start $x2 [expr {$start + $length}]]
        }
        set clear 1
        set other_index 0
        foreach other $shapes {
            incr other_index
            if {$other_index == $index} continue
            foreach box [lindex $other 1] {
                if {[lindex $box 0] eq $layer && [overlaps [lrange $box 1 end] [lrange $piece 1 end]]} {
                    set clear 0
                }
            }
        }
        if {!$clear} continue
        set px [expr {([lindex $piece 1] + [lindex $piece 3]) / 2.0}]
        set py [expr {([lindex $piece 2] + [lindex $piece 4]) / 2.0}]
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [expr {$index - 1}] $piece]
        }
    }
    return $best
}

proc hold_box {swire layer_name x1 y1 x2 y2} {
    if {$x2 <= $x1 || $y2 <= $y1} return
    odb::dbSBox_create $swire [$::tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
}

# cut shapes and taps, by net; the splice reads them
set cuts [open $build/cuts.tsv w]
puts $cuts "net\tshapes\tremoved"
set stubs [open $build/stubs.tsv w]
puts $stubs "net"
set taps [open $build/taps.tsv w]
puts $taps "net\ttap_net\tshape\tlayer\tx1\ty1\tx2\ty2"

set held 0
set tap_count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set shapes [wire_shapes $net]
    if {![llength $shapes] && [dict exists $added $name]} continue

    # shapes on a removed pin go, with the wire left dangling behind them
    set cut {}
    if {[dict exists $removed $name]} {
        set index 0
        foreach shape $shapes {
            if {[touches_pins $shape [dict get $removed $name]]} {
                lappend cut $index
            }
            incr index
        }
        if {![llength $cut]} {
            error "no shape of $name lies on its removed pins"
        }
        set new_pins {}
        if {[dict exists $added $name]} {
            foreach pin [dict get $added $name] {
                lappend new_pins [lrange $pin 0 1]
            }
        }
        set remaining {}
        foreach pin [net_pins $net] {
            if {[lrange $pin 0 1] ni $new_pins} {
                lappend remaining $pin
            }
        }
        set stub 0
        lappend cut {*}[dangling $shapes $cut $remaining]
        if {$stub} {
            puts $stubs "$name"
            puts "stub: $name keeps wire on the kept layers beyond its cut"
        }
    }

    # The new pins move to a net of their own with a port on the tap piece.
    # A net whose whole wire went with the cut is routed again from its
    # driver, which the change layers allow only if it has no other wire.
    set piece {}
    set reroute 0
    if {[dict exists $added $name]} {
        set kept {}
        set index 0
        foreach shape $shapes {
            if {$index ni $cut} {
                lappend kept $shape
            } else {
                lappend kept [list cut {} NULL 0 0]
            }
            incr index
        }
        set tap [tap_piece $kept [dict get $added $name]]
        if {$tap eq ""} {
            foreach shape $shapes {
                foreach box [lindex $shape 1] {
                    if {[lindex $box 0] ni $change_layers} {
                        error "no wire of $name takes a tap"
                    }
                }
            }
            set cut [lsort -integer -unique [concat $cut [lsearch -all $shapes *]]]
            set reroute 1
            puts $taps [join [list $name $name {} {} {} {} {} {}] \t]
            puts "reroute: $name, whose wire served only the removed pins"
        } else {
            lassign $tap distance piece_index piece
            set tap_net [odb::dbNet_create $block eco_tap_$tap_count]
            incr tap_count
            foreach pin [dict get $added $name] {
                set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
                $iterm disconnect
                $iterm connect $tap_net
            }
            set bterm [odb::dbBTerm_create $tap_net [$tap_net getName]]
            $bterm setIoType INPUT
            set bpin [odb::dbBPin_create $bterm]
            lassign $piece layer x1 y1 x2 y2
            odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
            $bpin setPlacementStatus FIRM
            puts $taps [join [list $name [$tap_net getName] $piece_index {*}$piece] \t]
            puts [format "tap: %s at (%.3f %.3f) on %s, %.2f um from its new pins" $name \
                [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] $layer [expr {$distance / $dbu}]]
        }
    }
    if {[llength $cut]} {
        set signatures {}
        foreach index [lsort -integer $cut] {
            lassign [lindex $shapes $index] kind boxes via x y
            if {$kind eq "via"} {
                lappend signatures "$index via [$via getName] $x $y"
            } else {
                lappend signatures "$index wire [lindex $boxes 0]"
            }
        }
        puts $cuts "$name\t[llength $shapes]\t[join $signatures ,]"
    }

    # everything else is held as special wiring
    if {[llength $shapes]} {
        set swire [odb::dbSWire_create $net ROUTED]
        set index 0
        foreach shape $shapes {
            lassign $shape kind boxes via x y
            if {$index in $cut} {
                incr index
                continue
            }
            if {$kind eq "via"} {
                odb::dbSBox_create $swire $via $x $y NONE
            } elseif {$piece ne "" && $index == $piece_index} {
                lassign [lindex $boxes 0] layer x1 y1 x2 y2
                lassign $piece - p1 q1 p2 q2
                if {$x2 - $x1 > $y2 - $y1} {
                    hold_box $swire $layer $x1 $y1 $p1 $y2
                    hold_box $swire $layer $p2 $y1 $x2 $y2
                } else {
                    hold_box $swire $layer $x1 $y1 $x2 $q1
                    hold_box $swire $layer $x1 $q2 $x2 $y2
                }
            } else {
                hold_box $swire {*}[lindex $boxes 0]
            }
            incr index
        }
        odb::dbWire_destroy [$net getWire]
        if {$reroute} {
            odb::dbSWire_destroy $swire
            continue
        }
    }
    $net setSpecial
    incr held
}
close $cuts
close $stubs
close $taps
puts "held nets: $held, taps: $tap_count"

set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend routed [$net getName]
    }
}
puts "nets to route: [llength $routed] ([join $routed {, }])"

set_routing_layers -signal $route_bottom_layer-$route_top_layer
global_route -allow_congestion -congestion_report_file $build/reports/change_congestion.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/reports/change_route_drc.rpt -verbose 1
write_def $build/change_routed.def

# The router sees a tapped net and its tap net as two nets, so it reports
# their shapes at the tap as shorts, end-of-line spacing or a small piece;
# in the layout they are one wire. Every other violation stops the change.
set tap_of {}
set taps [open $build/taps.tsv]
gets $taps
while {[gets $taps line] >= 0} {
    lassign [split $line \t] net tap_net index layer x1 y1 x2 y2
    if {$tap_net ne $net} {
        dict set tap_of $net [list $tap_net [list $x1 $y1 $x2 $y2]]
    }
}
close $taps

set report [open $build/reports/change_route_drc.rpt]
set lines [split [read $report] \n]
close $report
set artefacts 0
set violations 0
foreach line $lines {
    if {[regexp {violation type: (.*)} $line - type]} {
        set kind [string trim $type]
        continue
    }
    if {[regexp {srcs: (.*)} $line - sources]} {
        set nets [lsort -unique [regsub -all {net:} [string trim $sources] {}]]
        continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line - x1 y1 x2 y2 layer]} continue
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set artefact 0
    dict for {net tap} $tap_of {
        lassign $tap tap_net piece
        set near [list [expr {[lindex $piece 0] - 200}] [expr {[lindex $piece 1] - 200}] \
            [expr {[lindex $piece 2] + 200}] [expr {[lindex $piece 3] + 200}]]
        if {![touches $box $near]} continue
        if {$nets eq [lsort [list $net $tap_net]] || ($kind eq "Min Area" && $nets in [list $net $tap_net])} {
            set artefact 1
        }
    }
    if {$artefact} {
        incr artefacts
    } else {
        incr violations
        puts "router violation: $kind, [join $nets { and }], ($x1 $y1) to ($x2 $y2) on $layer"
    }
}
puts "router markers: $violations violations, $artefacts at taps between a net and its tap"
if {$violations} {
    error "$violations router violations in the new wiring"
}

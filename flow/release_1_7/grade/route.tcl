# In a scratch database every existing net is held as special wiring, and
# only the changed connections are routed. Moved clock pins join their new
# clock through a port laid on a piece of that net's own wire (a tap). The
# wiring is spliced into the layout afterwards.
set here [file dirname [info script]]
source [file join $here .. .. common.tcl]
source [file join $here settings.tcl]
source [file join $here .. .. release_1_2 shapes.tcl]

read_physical
read_def $work/change.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $work/reports

set added {}
set removed {}
set file [open $work/changes.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] action net inst pin shapes
    dict lappend [expr {$action eq "add" ? "added" : "removed"}] $net [list $inst $pin $shapes]
}
close $file

# each shape of a net's wire as {kind boxes via x y}; a via lists the boxes
# of its metal layers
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

proc on_pins {shape pins} {
    foreach box [lindex $shape 1] {
        foreach pin $pins {
            foreach pin_box [lindex $pin 2] {
                if {[lindex $pin_box 0] eq [lindex $box 0] && [overlaps [lrange $box 1 end] [lrange $pin_box 1 end]]} {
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

# Shapes are joined as the wiring check joins them: wires that overlap,
# a via whose centre lies on a wire, and vias stacked on one point. A wire
# that only crosses a via's enclosure is not joined to it.
proc shapes_joined {a b} {
    lassign $a kind_a boxes_a - xa ya
    lassign $b kind_b boxes_b - xb yb
    if {$kind_a eq "via" && $kind_b eq "via"} {
        return [expr {$xa == $xb && $ya == $yb && [shapes_touch $a $b]}]
    }
    if {$kind_a eq "via" || $kind_b eq "via"} {
        if {$kind_a eq "via"} {
            lassign [list $a $b] via wire
        } else {
            lassign [list $b $a] via wire
        }
        lassign $via - via_boxes - x y
        lassign [lindex [lindex $wire 1] 0] layer x1 y1 x2 y2
        foreach box $via_boxes {
            if {[lindex $box 0] eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                return 1
            }
        }
        return 0
    }
    foreach box $boxes_a {
        foreach other $boxes_b {
            if {[lindex $box 0] eq [lindex $other 0] && [overlaps [lrange $box 1 end] [lrange $other 1 end]]} {
                return 1
            }
        }
    }
    return 0
}

proc connected {shapes members} {
    if {[llength $members] < 2} {
        return 1
    }
    set reached [list [lindex $members 0]]
    set queue $reached
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach other $members {
            if {$other ni $reached && [shapes_joined [lindex $shapes $current] [lindex $shapes $other]]} {
                lappend reached $other
                lappend queue $other
            }
        }
    }
    expr {[llength $reached] == [llength $members]}
}

# Wire that served only the moved pins goes with them, back to the next
# branch. A shape next to a removed one is removed when its other
# neighbours stay joined without it, a shape on a remaining pin stays, and
# so does any shape outside the change layers.
proc branch_to_cut {shapes cut pins} {
    set kept {}
    for {set index 0} {$index < [llength $shapes]} {incr index} {
        if {$index ni $cut} {
            lappend kept $index
        }
    }
    set fixed {}
    foreach index $kept {
        set shape [lindex $shapes $index]
        if {[on_pins $shape $pins]} {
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
    set gone $cut
    set pruned {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach index $kept {
            if {$index in $fixed} continue
            set shape [lindex $shapes $index]
            set beside 0
            foreach other $gone {
                if {[shapes_touch $shape [lindex $shapes $other]]} {
                    set beside 1
                    break
                }
            }
            if {!$beside} continue
            set neighbours {}
            foreach other $kept {
                if {$other != $index && [shapes_touch $shape [lindex $shapes $other]]} {
                    lappend neighbours $other
                }
            }
            if {![connected $shapes $neighbours]} continue
            lappend pruned $index
            lappend gone $index
            set kept [lsearch -all -inline -exact -not $kept $index]
            set changed 1
        }
    }
    return $pruned
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_shapes $iterm]]
    }
    return $pins
}

# the piece of a straight wire on a tap layer nearest the new pins, clear of
# the net's other shapes, tried along each wire since vias sit at its ends
proc tap_piece {shapes pins} {
    set length [expr {round($::tap_length * $::dbu)}]
    set clearance [expr {round($::tap_clearance * $::dbu)}]
    set cx 0.0
    set cy 0.0
    set count 0
    foreach pin $pins {
        foreach box [lindex $pin 2] {
            lassign $box layer x1 y1 x2 y2
            set cx [expr {$cx + ($x1 + $x2) / 2.0}]
            set cy [expr {$cy + ($y1 + $y2) / 2.0}]
            incr count
        }
    }
    set cx [expr {$cx / $count}]
    set cy [expr {$cy / $count}]
    set best {}
    set index -1
    foreach shape $shapes {
        incr index
        lassign $shape kind boxes
        if {$kind ne "wire"} continue
        lassign [lindex $boxes 0] layer x1 y1 x2 y2
        if {$layer ni $::tap_layers} continue
        if {($x2 - $x1) > ($y2 - $y1)} {
            lassign [list $x1 $x2 1] low high horizontal
        } else {
            lassign [list $y1 $y2 0] low high horizontal
        }
        if {$high - $low < $length + 2 * $clearance} continue
        set step [expr {max(1, $length / 4)}]
        for {set start [expr {$low + $clearance}]} {$start <= $high - $clearance - $length} {incr start $step} {
            if {$horizontal} {
                set piece [list $layer $start $y1 [expr {$start + $length}] $y2]
            } else {
                set piece [list $layer $x1 $start $x2 [expr {$start + $length}]]
            }
            set clear 1
            set other_index -1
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
            set distance [expr {abs(([lindex $piece 1] + [lindex $piece 3]) / 2.0 - $cx) + abs(([lindex $piece 2] + [lindex $piece 4]) / 2.0 - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $piece]
            }
        }
    }
    return $best
}

proc hold_box {swire layer x1 y1 x2 y2} {
    if {$x2 <= $x1 || $y2 <= $y1} return
    odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
}

set cuts [open $work/cuts.tsv w]
puts $cuts "net\tshapes\tremoved"
set taps [open $work/taps.tsv w]
puts $taps "net\ttap_net\tshape\tlayer\tx1\ty1\tx2\ty2"

set held 0
set tap_count 0
set new_nets {}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set shapes [wire_shapes $net]
    if {![llength $shapes] && [dict exists $added $name]} {
        lappend new_nets $name
        continue
    }

    # the old leaf loses its wire to the moved pins
    set cut {}
    if {[dict exists $removed $name]} {
        set index 0
        foreach shape $shapes {
            if {[on_pins $shape [dict get $removed $name]]} {
                lappend cut $index
            }
            incr index
        }
        if {![llength $cut]} {
            error "no shape of $name lies on its moved pins"
        }
        set new_pins [lmap pin [expr {[dict exists $added $name] ? [dict get $added $name] : {}}] {lrange $pin 0 1}]
        set remaining {}
        foreach pin [net_pins $net] {
            if {[lrange $pin 0 1] ni $new_pins} {
                lappend remaining $pin
            }
        }
        lappend cut {*}[branch_to_cut $shapes $cut $remaining]
    }

    # A net that both loses and gains pins is routed again from its driver,
    # which the change layers allow only if all of its wire lies on them.
    set reroute 0
    if {[dict exists $added $name] && [dict exists $removed $name]} {
        foreach shape $shapes {
            foreach box [lindex $shape 1] {
                if {[lindex $box 0] ni $change_layers} {
                    error "$name gains and loses pins and has wire on [lindex $box 0]"
                }
            }
        }
        set cut [lsearch -all $shapes *]
        set reroute 1
        puts $taps [join [list $name $name {} {} {} {} {} {}] \t]
        puts "reroute: $name"
    }

    # the new clock takes its moved pins through a tap net
    set piece {}
    if {[dict exists $added $name] && !$reroute} {
        set tap [tap_piece $shapes [dict get $added $name]]
        if {$tap eq ""} {
            error "no wire of $name on [join $tap_layers {, }] takes a tap"
        }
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
        puts "cut: $name, [llength $cut] of [llength $shapes] shapes"
    }

    # everything else is held as special wiring; the tap piece is left out
    # of the held wire so that the port does not short it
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
            lappend rerouted $name
            continue
        }
    }
    $net setSpecial
    incr held
}
close $cuts
close $taps
puts "held nets: $held, taps: $tap_count"

set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend routed [$net getName]
    }
}
puts "nets to route: [llength $routed] ([join $routed {, }])"
set expected [expr {$tap_count + [llength $new_nets] + [llength $rerouted]}]
if {[llength $routed] != $expected} {
    error "[llength $routed] nets to route, expected $expected: taps, new and rerouted nets"
}

set_routing_layers -signal $route_bottom_layer-$route_top_layer
global_route -allow_congestion -congestion_report_file $work/reports/change_congestion.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $work/reports/change_route_drc.rpt -verbose 1
write_def $work/change_routed.def

# The router sees a tap net and the net it taps as two nets, so where they
# meet it reports a short, a spacing or a small area; in the layout they
# are one wire. Any other marker stops the change.
set tap_boxes {}
set file [open $work/taps.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] net tap_net index layer x1 y1 x2 y2
    if {$tap_net eq $net} continue
    lappend tap_boxes [list $net $tap_net [list [expr {$x1 - 200}] [expr {$y1 - 200}] [expr {$x2 + 200}] [expr {$y2 + 200}]]]
}
close $file

set file [open $work/reports/change_route_drc.rpt]
set lines [split [read $file] \n]
close $file
set at_taps 0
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
    set at_tap 0
    foreach entry $tap_boxes {
        lassign $entry net tap_net near
        if {[touches $box $near] && ($nets eq [lsort [list $net $tap_net]] || ($kind eq "Min Area" && $nets in [list $net $tap_net]))} {
            set at_tap 1
        }
    }
    if {$at_tap} {
        incr at_taps
    } else {
        incr violations
        puts "router violation: $kind, [join $nets { and }], ($x1 $y1) to ($x2 $y2) on $layer"
    }
}
puts "router markers: $violations violations, $at_taps at taps"
if {$violations} {
    error "$violations router violations in the new wiring"
}

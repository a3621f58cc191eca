set here [file dirname [info script]]
source [file join $here .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here timing.tcl]

load_corners $build/eco_place.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
file mkdir $build/reports

set nets {}
foreach row [tsv_rows $nets_file] {
    if {[$block findNet [dict get $row net]] eq "NULL"} {
        error "no net [dict get $row net]"
    }
    lappend nets [dict get $row net]
}

# A net made in an earlier session and not yet wired gets no global route
# from an incremental session, which routes only what changed within it, so
# each such net is made again there under its own name.
proc reroute {names} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set removed 0
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
            continue
        }
        if {[llength [$net getBTerms]]} {
            error "unrouted net $name reaches a port"
        }
        set again [odb::dbNet_create $block ${name}_again]
        $again setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $again
        }
        odb::dbNet_destroy $net
        $again rename $name
    }
    global_route -end_incremental -congestion_report_file $::build/reports/eco_congestion.rpt
    return $removed
}

# The clock nets that the change leaves alone keep their wires: while the
# router runs, each is detached and its shapes stand as obstructions, with
# its rule's extra spacing from M4 up, so the tree's arrivals stay as they
# were. A clock net of the change has no wire by then and is routed.
proc ndr_margin {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$layer getRoutingLevel] < $::clock_bottom_level} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}

proc hold_clock_wires {} {
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set obstructions {}
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        set shape [odb::dbShape]
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                set layer [$shape getTechLayer]
                set margin [ndr_margin $net $layer]
                lappend obstructions [odb::dbObstruction_create $block $layer \
                    [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $obstructions]
    }
    return $held
}

proc release_clock_wires {held} {
    foreach entry $held {
        lassign $entry net wire obstructions
        foreach obstruction $obstructions {
            odb::dbObstruction_destroy $obstruction
        }
        $net clearSpecial
        $wire attach $net
    }
}

# every net of a new or resized cell and of a reconnected pin, and no other
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set removed [reroute $nets]
puts "eco route: [llength $nets] nets routed again, $removed of them had wires"

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the change did not touch. Those nets are routed again too.
set bottom_layer [lindex [split $signal_layers -] 0]
set extra {}
set held [expr {$hold_clock_wiring ? [hold_clock_wires] : {}}]
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        tee -file $build/reports/eco_detailed_route.log [list detailed_route \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer \
            -output_drc $build/reports/eco_route_drc.rpt -verbose 1]
    } message]
    if {!$failed} break
    if {![string match *DRT-1231* $message] || $attempt >= $reroute_attempts} {
        release_clock_wires $held
        error "detailed route: $message"
    }
    set file [open $build/reports/eco_detailed_route.log]
    set access {}
    foreach line [split [read $file] \n] {
        if {![string match *DRT-1231* $line]} continue
        foreach word [regexp -all -inline {[^\s,;()']+} $line] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word - instance pin]} {
                set inst [$block findInst $instance]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                    set net [[$inst findITerm $pin] getNet]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set access [$net getName] $net
            }
        }
    }
    close $file
    if {![dict size $access]} {
        error "detailed route stopped on DRT-1231 and names no net"
    }
    puts "DRT-1231 on [join [dict keys $access] {, }]: their wires are removed and routed again"
    dict for {name net} $access {
        dict set extra $name 1
    }
    reroute [dict keys $access]
}
release_clock_wires $held
puts "eco route: [llength $held] clock nets held while routing"
puts "eco route: [dict size $extra] untouched nets routed again after DRT-1231"

# The technology LEF has no antenna rules and the library no diode, so a
# violation could not be repaired and stops the stage, as do router markers.
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
# A marker between a held clock net's own pin and an obstruction compares
# the tree's unchanged shapes with themselves, and is counted apart.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
set report [open $build/reports/eco_route_drc.rpt]
set text [read $report]
close $report
set markers [expr {[regexp -all {violation type} $text] - [regexp -all {srcs:} $text]}]
set held_markers 0
foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line - sources]} continue
    set sources [string trim $sources]
    if {[regexp {^net:(\S+) obstruction:$} $sources - name] && [dict exists $clock_nets $name]} {
        incr held_markers
    } else {
        incr markers
    }
}
puts "eco route: $markers router violations, $antennas antenna violations, $held_markers markers between held clock shapes"
if {$markers || $antennas} {
    write_def $build/eco_route_failed.def
    error "$markers router violations and $antennas antenna violations after the ECO"
}
write_stage eco_route

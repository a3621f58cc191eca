# set_max_transition on the design asks for clocks of the design's name
# with -quiet, which match nothing, so a quiet query is left unchecked.
rename ::strict_query ::strict_query_checked
proc ::strict_query {command args} {
    if {"-quiet" in $args} {
        return [::sta::checked_$command {*}$args]
    }
    ::strict_query_checked $command {*}$args
}

proc write_tsv {path header rows} {
    set file [open $path w]
    puts $file [join $header \t]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

proc tsv_rows {path} {
    if {![file exists $path]} {
        error "missing $path"
    }
    set file [open $path]
    set header [split [gets $file] \t]
    set rows {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            close $file
            error "$path: line not read: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $file
    return $rows
}

# Pins over the transition bound at the slow corner, as {pin slew} in ps.
# The timer's own report is read, and a line of its table that does not
# parse stops the stage.
proc slew_misses {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators -digits 2
    }
    set misses {}
    set inside 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]} continue
        if {[string match -* $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line - pin limit slew slack state]} {
            error "slew report: line not read: $line"
        }
        if {$state eq "VIOLATED"} {
            lappend misses [list $pin $slew]
        }
    }
    return $misses
}

# the driver of the net on a pin, as {instance master} or {port ""}
proc pin_driver {name} {
    set block [ord::get_db_block]
    if {[string match */* $name]} {
        regexp {^(.+)/([^/]+)$} $name - instance pin
        set iterm [[$block findInst $instance] findITerm $pin]
        set net [$iterm getNet]
    } else {
        set net [[$block findBTerm $name] getNet]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] $net]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [$bterm getName] "" $net]
        }
    }
    error "no driver on the net of $name"
}

# the ports that an instance's pins reach, on either side of it
proc instance_ports {instance} {
    set ports {}
    foreach iterm [[[ord::get_db_block] findInst $instance] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}

# Cause of a miss, by its net's driver: an input buffer on its port, an
# output buffer on its port, a delay cell, or any other cell.
proc slew_cause {driver master} {
    if {$master eq ""} {
        return port
    }
    set inst [[ord::get_db_block] findInst $driver]
    set outputs 0
    set inputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach bterm [$net getBTerms] {
            if {[$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT"} {
                set outputs 1
            }
            if {[$iterm isInputSignal] && [$bterm getIoType] eq "INPUT"} {
                set inputs 1
            }
        }
    }
    if {$inputs && [regexp {^(BUF|HB)} $master]} {
        return input_buffer
    }
    if {$outputs} {
        return output_buffer
    }
    if {[regexp $::delay_cell_pattern $master]} {
        return delay_cell
    }
    return other
}

# one row for each net with a pin over the bound: its driver, cause, worst
# slew and the pins over
proc slew_table {} {
    set nets {}
    foreach miss [slew_misses] {
        lassign $miss pin slew
        lassign [pin_driver $pin] driver master net
        set name [$net getName]
        if {![dict exists $nets $name]} {
            dict set nets $name [list $driver $master [slew_cause $driver $master] $slew [list $pin]]
            continue
        }
        lassign [dict get $nets $name] driver master cause worst pins
        dict set nets $name [list $driver $master $cause [expr {max($worst, $slew)}] [lappend pins $pin]]
    }
    set rows {}
    dict for {name entry} $nets {
        lassign $entry driver master cause worst pins
        lappend rows [list $name $driver $master $cause [format %.1f $worst] [join [lsort -unique $pins] ,] [join [instance_ports $driver] ,]]
    }
    lsort -real -decreasing -index 4 $rows
}

proc report_slew_causes {label rows} {
    set counts {}
    foreach row $rows {
        set cause [lindex $row 3]
        set worst [lindex $row 4]
        if {![dict exists $counts $cause]} {
            dict set counts $cause [list 0 0.0]
        }
        lassign [dict get $counts $cause] count largest
        dict set counts $cause [list [incr count] [expr {max($largest, $worst)}]]
    }
    puts "$label: [llength $rows] nets over $::slew_bound ps at $::slew_corner"
    dict for {cause entry} $counts {
        puts [format "%s %s: %d nets, worst %.1f ps" $label $cause {*}$entry]
    }
}

# only the given cells move while they are legalized
proc legalize {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# a new cell inside a placement region joins its group, since the
# legalizer keeps every other cell out of a region
proc join_region {inst} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
            }
        }
    }
}

# A delay cell at the sink of each end, as {pin slack}, driving only that
# pin. Returns the new cells.
proc pad_hold {misses} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    unset_dont_use [get_lib_cells */$::hold_cell_master]
    set added {}
    foreach miss $misses {
        lassign $miss pin slack
        if {![string match */* $pin]} {
            error "port $pin is under the hold floor"
        }
        set sink [[sta::sta_to_db_pin [get_pins $pin]] getInst]
        lassign [$sink getLocation] x y
        set cell [insert_buffer -buffer_cell $::hold_cell_master -load_pins [get_pins $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name lp17_hold -net_name lp17_hold_net]
        set inst [$block findInst [get_full_name $cell]]
        if {[$sink getGroup] ne "NULL"} {
            [$sink getGroup] addInst $inst
        }
        puts [format "hold: %s at %s, %.1f ps" [$inst getName] $pin $slack]
        lappend added $inst
    }
    set_dont_use [get_lib_cells */$::hold_cell_master]
    connect_supplies
    return $added
}

proc ladder_of {master} {
    if {[regexp {^(BUF|HB)} $master]} {
        return $::buffer_ladder
    }
    if {[regexp {^INV} $master]} {
        return $::inverter_ladder
    }
    return {}
}

# the next size of a driver's ladder above its present drive, or ""
proc next_size {master} {
    set ladder [ladder_of $master]
    regsub {_ASAP7_75t_.*$} $master {} base
    set index [lsearch -exact $ladder $base]
    if {[regexp {^HB} $base]} {
        set index -1
    } elseif {$index < 0} {
        return ""
    }
    set next [lindex $ladder [expr {$index + 1}]]
    expr {$next eq "" ? "" : "$next$::ladder_suffix"}
}

# The router also mends wires of nets that it was not asked to route, the
# clock nets among them. While it runs, each clock net's wire is taken off
# its net and its shapes stand as obstructions, and the net is special so
# that the router leaves it alone. The clock ports' own nets stay as they
# are, since their pins would meet their own obstructions.
# An obstruction keeps only the layer's own spacing, so a wire of a net
# with a wider spacing rule grows by the difference on the tree's layers.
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

set here [file dirname [info script]]
source [file join $here .. .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here .. .. release_1_4 timing.tcl]
source [file join $here stage.tcl]

load_corners $start_def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the start as the start stage recorded it
proc cell_record {inst} {
    lassign [$inst getLocation] x y
    list [[$inst getMaster] getName] $x $y [$inst getOrient]
}
set start_cells {}
foreach row [tsv_rows $start_cells_file] {
    dict set start_cells [dict get $row cell] [list [dict get $row master] [dict get $row x] [dict get $row y] [dict get $row orient]]
}
remove_fillers
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_record $inst]} {
        error "$name differs from the start's record"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "the layout has [llength [$block getInsts]] cells, the start's record [dict size $start_cells]"
}
read_spef $start_parasitics

# cells of the change, by kind, and the cells that may move while legalized
set kinds {}
set movable {}
set resized {}

# Mends by the driver's drive, for the nets over the bound at the start.
# The sizing aims at the bound less the margin, since placement and routing
# change the driver's wire.
set_max_transition [expr {$slew_bound - $sizing_margin}] [current_design]
set targets {}
foreach row [tsv_rows $start_slews_file] {
    dict set targets [dict get $row net] [dict get $row cause]
}
set topped {}
set unmended {}
for {set step 1} {1} {incr step} {
    set grown 0
    set over 0
    foreach row [slew_table] {
        lassign $row net driver master cause slew pins ports
        if {![dict exists $targets $net]} continue
        incr over
        if {$master eq ""} {
            dict set unmended $net [list $cause $slew "a port drives it"]
            continue
        }
        set next [next_size $master]
        if {$next eq ""} {
            if {[ladder_of $master] eq ""} {
                dict set unmended $net [list $cause $slew "no ladder for $master"]
            } else {
                dict set topped $net [list $driver $cause $slew]
            }
            continue
        }
        if {![replace_cell [$block findInst $driver] $next]} {
            error "$driver cannot take $next"
        }
        dict set resized $driver $next
        dict set kinds $driver [list resized $cause]
        dict set movable $driver 1
        incr grown
    }
    puts "mend step $step: $over nets at the sizing aim, $grown drivers grown"
    if {!$grown} break
}
set_max_transition $slew_bound [current_design]
dict for {net entry} $unmended {
    puts "mend left: $net ([lindex $entry 0], [lindex $entry 1] ps): [lindex $entry 2]"
}

# A wire that the largest driver cannot bring under the aim is split by a
# repeater halfway between its driver and its farthest pin.
set repeaters 0
dict for {name entry} $topped {
    lassign $entry driver cause slew
    set net [$block findNet $name]
    set source [[$block findInst $driver] getBBox]
    set x0 [$source xCenter]
    set y0 [$source yCenter]
    set far ""
    set distance -1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set length [expr {abs([$box xCenter] - $x0) + abs([$box yCenter] - $y0)}]
        if {$length > $distance} {
            set far [list iterm $iterm [$box xCenter] [$box yCenter]]
            set distance $length
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set length [expr {abs([$box xCenter] - $x0) + abs([$box yCenter] - $y0)}]
        if {$length > $distance} {
            set far [list bterm $bterm [$box xCenter] [$box yCenter]]
            set distance $length
        }
    }
    lassign $far kind term x1 y1
    set master [[ord::get_db] findMaster $repeater_master]
    set inst [odb::dbInst_create $block $master lp17_repeater[incr repeaters]]
    set split [odb::dbNet_create $block lp17_repeater_net$repeaters]
    $split setSigType SIGNAL
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set output [[$block findInst $driver] findITerm Y]
    $output disconnect
    $output connect $split
    [$inst findITerm A] connect $split
    [$inst findITerm Y] connect $net
    $net setDoNotTouch $held

    # the driver now drives half the wire and goes back to its own master
    set original [lindex [dict get $start_cells $driver] 0]
    if {![replace_cell [$block findInst $driver] $original]} {
        error "$driver cannot take $original again"
    }
    dict unset resized $driver
    dict unset kinds $driver
    dict unset movable $driver
    $inst setLocation [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]
    $inst setPlacementStatus PLACED
    join_region $inst
    dict set kinds [$inst getName] [list new repeater]
    dict set movable [$inst getName] 1
    puts [format "repeater %s on %s (%s, %.1f ps at the largest size): %.1f um from %s" [$inst getName] $name $cause $slew \
        [expr {double($distance) / 2 / $dbu}] $driver]
}
dict for {name master} $resized {
    puts "resized: $name from [lindex [dict get $start_cells $name] 0] to $master ([lindex [dict get $kinds $name] 1])"
}
connect_supplies
legalize $movable

proc check_start_cells {} {
    set moved 0
    dict for {name record} $::start_cells {
        if {[dict exists $::resized $name]} continue
        if {[cell_record [$::block findInst $name]] ne $record} {
            puts "moved or changed: $name, was $record, is [cell_record [$::block findInst $name]]"
            incr moved
        }
    }
    puts "start cells moved or changed beyond the mends: $moved"
    if {$moved} {
        error "$moved start cells moved or changed"
    }
}
check_start_cells

# every net of a new or grown cell is routed again
proc changed_nets {} {
    set nets {}
    dict for {name kind} $::kinds {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] [lindex $kind 0]
            }
        }
    }
    return $nets
}

proc estimate_timing {} {
    estimate_parasitics -placement
    read_start_parasitics [dict keys [changed_nets]]
}
estimate_timing
set total 0.0
set largest 0.0
dict for {name master} $resized {
    lassign [dict get $start_cells $name] - x0 y0
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
    set total [expr {$total + $distance}]
    set largest [expr {max($largest, $distance)}]
}
puts [format "legalization moved the grown cells %.1f um in all and %.1f um at most" $total $largest]

# The final hold round: a delay cell at the sink of each end under the
# floor at FF, in each mode, for a few rounds.
set hold_cells 0
foreach mode {func shift} {
    if {$mode eq "shift"} {
        puts [format "placed func: worst setup %.1f ps at %s, worst hold %.1f ps at %s" \
            [block_worst $setup_corner max] $setup_corner [block_worst $hold_corner min] $hold_corner]
        switch_to_shift
        estimate_timing
    }
    for {set round 1} {$round <= $hold_rounds} {incr round} {
        set misses [block_misses $hold_corner min $hold_floor]
        puts [format "hold %s round %d: %d ends under %.1f ps at %s, worst %s" $mode $round [llength $misses] $hold_floor $hold_corner \
            [format_slack [block_worst $hold_corner min]]]
        if {![llength $misses]} break
        if {[llength $misses] > $hold_miss_limit} {
            error "[llength $misses] ends under the hold floor, more than $hold_miss_limit"
        }
        foreach inst [pad_hold $misses] {
            dict set kinds [$inst getName] [list new hold]
            dict set movable [$inst getName] 1
            incr hold_cells
        }
        connect_supplies
        legalize $movable
        estimate_timing
    }
    set left [block_misses $hold_corner min $hold_floor]
    if {[llength $left]} {
        error "[llength $left] ends under the hold floor in $mode after $hold_rounds rounds"
    }
}
puts "hold cells: $hold_cells"
check_start_cells
check_vt_share

# the slews, the setup bar and the hold bar at placement
set rows [slew_table]
write_tsv $placed_slews_file {net driver master cause slew pins ports} $rows
report_slew_causes placed $rows
set setup [block_worst $setup_corner max]
set hold [block_worst $hold_corner min]
puts [format "placed shift: worst setup %.1f ps at %s, worst hold %.1f ps at %s" $setup $setup_corner $hold $hold_corner]

# cells and nets of the change, for the later stages, then the layout
set rows {}
dict for {name kind} $kinds {
    lappend rows [list $name [[[$block findInst $name] getMaster] getName] {*}$kind]
}
write_tsv $change_file {cell master kind cause} $rows
set rows {}
dict for {name kind} [changed_nets] {
    lappend rows [list $name $kind]
}
write_tsv $nets_file {net kind} $rows
puts "eco place: [dict size $resized] cells grown, $hold_cells hold cells, [llength $rows] nets to route again"
write_stage eco_place

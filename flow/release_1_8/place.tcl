set here [file dirname [info script]]
source [file join $here .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here timing.tcl]
source [file join $here scan.tcl]

load_corners $start_def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the start as the start stage recorded it
set start_cells {}
foreach row [tsv_rows $start_cells_file] {
    dict set start_cells [dict get $row cell] [list [dict get $row master] [dict get $row x] [dict get $row y] [dict get $row orient]]
}
proc cell_record {inst} {
    lassign [$inst getLocation] x y
    list [[$inst getMaster] getName] $x $y [$inst getOrient]
}
remove_fillers
set found 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_record $inst]} {
        error "$name differs from the start's record"
    }
    incr found
}
if {$found != [dict size $start_cells]} {
    error "[expr {[dict size $start_cells] - $found}] cells of the start's record are missing"
}

# connections of the start, to find the pins that the change moves
set connections {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        dict set connections "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}

source $change_script

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set moved_pins {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $connections $key]} continue
        set net [$iterm getNet]
        set now [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$now ne [dict get $connections $key]} {
            lappend moved_pins [list $key [dict get $connections $key] $now]
        }
    }
}
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        error "the change removed $name"
    }
}
puts "change: [llength $new_cells] new cells, [llength $moved_pins] start cell pins reconnected"
foreach pin $moved_pins {
    lassign $pin name old new
    puts "reconnected: $name from $old to $new"
}

# masters other than the change's, each with its reason
set kinds {}
foreach inst $new_cells {
    dict set kinds [$inst getName] new
}
foreach entry $new_cell_masters {
    lassign $entry name master reason
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $kinds $name]} {
        error "$name is not a new cell"
    }
    if {![replace_cell $inst $master]} {
        error "$name cannot take $master"
    }
    puts "new cell $name takes $master: $reason"
}
set resized {}
foreach entry $resized_start_cells {
    lassign $entry name master reason
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $start_cells $name]} {
        error "$name is not a start cell"
    }
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        error "$name cannot take $master in place: the footprint differs"
    }
    if {![replace_cell $inst $master]} {
        error "$name cannot take $master"
    }
    dict set resized $name $master
    dict set kinds $name resized
    puts "resized in place: $name from [$old getName] to $master: $reason"
}

# Intended places come from the change list, as cell centres: a line that
# names a cell and its place gives them, a pin line none. Every line must
# fit its header.
set file [open $change_list]
set places {}
set header {}
while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} {
        set header {}
        continue
    }
    set fields [split $line \t]
    if {![llength $header]} {
        set header $fields
        continue
    }
    if {[llength $fields] != [llength $header]} {
        close $file
        error "change list: line not read: $line"
    }
    set row {}
    foreach key $header value $fields {
        dict set row $key $value
    }
    if {[dict exists $row record] && [dict get $row record] ne "cell"} continue
    set placed 1
    foreach column $change_list_columns {
        if {$column ni $header} {
            set placed 0
        }
    }
    if {$placed} {
        lappend places $row
    }
}
close $file

proc plain_name {name} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $name] {}
}
set by_plain {}
foreach inst $new_cells {
    dict set by_plain [plain_name [$inst getName]] $inst
}
set intended {}
foreach row $places {
    set name [plain_name [dict get $row name]]
    if {![dict exists $by_plain $name]} {
        error "change list: [dict get $row name] is no new cell"
    }
    set inst [dict get $by_plain $name]
    set x [dict get $row x_um]
    set y [dict get $row y_um]
    if {![string is double -strict $x] || ![string is double -strict $y]} {
        error "change list: [dict get $row name] has no place"
    }
    set master [$inst getMaster]
    dict set intended [$inst getName] [list [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]]
}
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $intended $name]} {
        $inst setLocation {*}[dict get $intended $name]
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        dict set intended $name [$inst getLocation]
    } else {
        error "new cell $name has no intended place"
    }
}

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

# Scan and clock of each new flop. A flop outside the placement regions
# joins its chain neighbour's, so that it stays beside the registers of its
# own region.
set excluded {}
foreach inst $new_cells {
    dict set excluded [$inst getName] 1
}
set new_flops {}
set stitches {}
foreach inst $new_cells {
    if {![[$inst getMaster] isSequential]} continue
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        error "new register [$inst getName] is [[$inst getMaster] getName], not a scan flop"
    }
    lappend new_flops $inst
    lassign [dict get $intended [$inst getName]] x y
    set neighbour [chain_neighbour $inst $x $y $excluded]
    set chain [chain_of $neighbour]
    if {$chain eq ""} {
        error "[$neighbour getName] is on no chain from a scan input"
    }
    stitch_flop $inst $neighbour
    if {[$inst getGroup] eq "NULL" && [$neighbour getGroup] ne "NULL"} {
        [$neighbour getGroup] addInst $inst
        incr joined
    }
    lappend moved_pins [list "[$neighbour getName]/SI" [dict get $connections "[$neighbour getName]/SI"] [[pin_net $neighbour SI] getName]]
    lappend stitches [list [$inst getName] [$neighbour getName] $chain [[pin_net $neighbour CLK] getName] [[pin_net $neighbour SE] getName]]
    puts "scan: [$inst getName] joins chain $chain ahead of [$neighbour getName], clock [[pin_net $neighbour CLK] getName], scan enable [[pin_net $neighbour SE] getName]"
}

# every input of a new cell is driven
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
connect_supplies
puts "new cells: [llength $new_cells], $joined of them in placement regions, [llength $new_flops] flops"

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
legalize $excluded

set total 0
set largest 0
foreach inst $new_cells {
    lassign [dict get $intended [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
    set total [expr {$total + $distance}]
    set largest [expr {max($largest, $distance)}]
}
puts [format "legalization moved the new cells %.1f um in all and %.1f um at most" $total $largest]

# no start cell moved, and only the listed ones changed master
proc check_start_cells {} {
    set moved 0
    dict for {name record} $::start_cells {
        set inst [$::block findInst $name]
        set now [cell_record $inst]
        if {[dict exists $::resized $name]} {
            lset record 0 [dict get $::resized $name]
        }
        if {$now ne $record} {
            puts "moved or changed: $name, was $record, is $now"
            incr moved
        }
    }
    puts "start cells moved or changed: $moved"
    if {$moved} {
        error "$moved start cells moved or changed"
    }
}
check_start_cells

# nets whose wires the route stage removes: every net of a new or resized
# cell and both nets of every reconnected pin
proc changed_nets {} {
    set nets {}
    dict for {name kind} $::kinds {
        # a threshold voltage swap keeps the footprint, pins and wires
        if {$kind eq "resized"} continue
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $kind
            }
        }
    }
    foreach pin $::moved_pins {
        foreach name [lrange $pin 1 2] {
            if {$name ne "" && ![dict exists $nets $name]} {
                dict set nets $name reconnected
            }
        }
    }
    return $nets
}

proc estimate_timing {} {
    estimate_parasitics -placement
    read_start_parasitics [dict keys [changed_nets]]
}

# timing at placement: the unchanged nets on the start's extraction, the
# changed ones estimated
set start_rows [tsv_rows $start_timing_file]
set flop_names [lmap inst $new_flops {$inst getName}]
estimate_timing

# Every start cell in the fan-in of a loop or changed endpoint within the
# guard of the repair margin takes the fastest threshold voltage of its
# footprint, in place. Repair swaps one path at a time and stops early.
set swapped 0
set slow_ends {}
foreach entry [endpoint_timing [eco_endpoints [dict keys [changed_nets]] $flop_names]] {
    lassign $entry pin setup hold
    if {$setup ne "" && $setup < $repair_setup_margin + $vt_swap_guard} {
        lappend slow_ends $pin
    }
}
foreach entry [endpoint_timing [loop_pins]] {
    lassign $entry pin setup hold
    if {$setup ne "" && $setup < $repair_setup_margin + $vt_swap_guard} {
        lappend slow_ends $pin
    }
}
set slow_ends [lsort -unique $slow_ends]
if {[llength $slow_ends]} {
    foreach cell [get_fanin -to [get_pins $slow_ends] -flat -only_cells] {
        set name [get_full_name $cell]
        if {![dict exists $start_cells $name]} continue
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        if {![regsub {_75t_(L|R)$} [$master getName] {_75t_SL} fast]} continue
        set fast_master [[ord::get_db] findMaster $fast]
        if {$fast_master eq "NULL" || [$fast_master getWidth] != [$master getWidth]} continue
        if {![replace_cell $inst $fast]} continue
        dict set resized $name $fast
        dict set kinds $name resized
        puts "resized in place: $name from [$master getName] to $fast: threshold voltage on a path into the change"
        incr swapped
    }
}
estimate_timing

# The copied gates come from synthesis unsized and unbuffered. Repair sizes
# and buffers only the new cells and the nets that the change created; every
# start cell and every net of the start is held.
set start_nets {}
dict for {pin net} $connections {
    if {$net ne ""} {
        dict set start_nets $net 1
    }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $new_cells { $inst getName }]]
set_dont_touch [get_nets *]
set new_nets {}
dict for {name kind} [changed_nets] {
    if {![dict exists $start_nets $name]} {
        lappend new_nets $name
    }
}
unset_dont_touch [get_nets $new_nets]
set before [dict create {*}[concat {*}[lmap inst [$block getInsts] { list [$inst getName] 1 }]]]
# copied decode gates drive up to 18 loads, which repair splits
set_max_fanout $new_net_max_fanout [current_design]
repair_design -buffer_gain 4.0
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -max_passes 50 -skip_gate_cloning -skip_last_gasp -sequence sizeup,buffer,vt_swap
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} continue
    dict set kinds $name repair
    dict set excluded $name 1
    lappend new_cells $inst
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
            }
        }
    }
    incr repaired
}
connect_supplies
legalize $excluded
estimate_timing

# Start cells on the paths into the change's endpoints may take a faster
# threshold voltage in place (same footprint, no wire moves). Every other
# start cell and every start net stays held.
set new_outputs {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend new_outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set change_ends [get_fanout -from $new_outputs -endpoints_only -flat]
set cone_names {}
foreach cell [get_fanin -to $change_ends -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $start_cells $name] && ![[[$block findInst $name] getMaster] isSequential]} {
        lappend cone_names $name
    }
}
puts "paths into the change: [llength $change_ends] endpoints, [llength $cone_names] start cells in their fan-in"
unset_dont_touch [get_cells $cone_names]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -match_cell_footprint -sequence vt_swap \
    -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters_before $name]} {
        dict set resized $name $master
        dict set kinds $name resized
        puts "resized in place: $name from [dict get $masters_before $name] to $master: threshold voltage on a path into the change"
        incr swapped
    }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
estimate_timing

check_start_cells
puts "repair of the new cells: $repaired buffers added; $swapped start cells resized in place"
estimate_timing
lassign [report_endpoints func [eco_endpoints [dict keys [changed_nets]] $flop_names]] failures rows

# a hold cell at each register input under the hold bar, and nowhere else
set hold_cells 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set misses [lmap miss [new_misses func hold] { lindex $miss 0 }]
    if {![llength $misses]} break
    if {[llength $misses] > $hold_miss_limit} {
        error "[llength $misses] endpoints under the hold bar, more than $hold_miss_limit"
    }
    set movable {}
    foreach pin $misses {
        if {![string match */* $pin]} {
            error "port $pin is under the hold bar"
        }
        set iterm [get_pins $pin]
        set old [[sta::sta_to_db_pin $iterm] getNet]
        lassign [[[sta::sta_to_db_pin $iterm] getInst] getLocation] x y
        set buffer [insert_buffer -buffer_cell $hold_buffer_master -load_pins $iterm \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco18_hold -net_name eco18_hold_net]
        set inst [$block findInst [get_full_name $buffer]]
        set group [[[sta::sta_to_db_pin $iterm] getInst] getGroup]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        lappend new_cells $inst
        dict set kinds [$inst getName] hold
        dict set excluded [$inst getName] 1
        dict set movable [$inst getName] 1
        lappend moved_pins [list $pin [$old getName] [[[sta::sta_to_db_pin $iterm] getNet] getName]]
        puts "hold cell [$inst getName] at $pin"
        incr hold_cells
    }
    connect_supplies
    legalize $movable
    estimate_timing
    lassign [report_endpoints func [eco_endpoints [dict keys [changed_nets]] $flop_names]] failures rows
}
puts "hold cells: $hold_cells"
if {[llength [new_misses func hold]]} {
    error "endpoints under the hold bar after $hold_rounds rounds of hold cells"
}
check_start_cells
check_vt_share

set placed_rows $rows
if {[llength $failures]} {
    # the worst paths, for the record of the failed run
    set setup_failures [lsearch -all -inline -regexp $failures { setup -?[0-9.]+ ps$}]
    foreach failure [lrange [lsort -real -index end-1 $setup_failures] 0 3] {
        set pin [lindex [regexp -inline {\S+/(D|SI|SE)} $failure] 0]
        if {$pin ne ""} {
            report_checks -path_delay max -to [get_pins $pin] -fields {slew cap fanout} -digits 1
        }
    }
}
switch_to_shift
lassign [report_endpoints shift [eco_endpoints [dict keys [changed_nets]] $flop_names]] shift_failures rows
set failures [concat $failures $shift_failures]
write_tsv $placed_timing_file {mode kind pin setup hold} [concat $placed_rows $rows]
foreach failure $failures {
    puts "under a bar at placement: $failure"
}
if {[llength $failures]} {
    write_def $build/eco_place_failed.def
    error "[llength $failures] misses of the ECO's bars at placement"
}

# a cell that repair swapped back to its start master is no longer resized
dict for {name kind} $kinds {
    if {$kind eq "resized" && [[[$block findInst $name] getMaster] getName] eq [lindex [dict get $start_cells $name] 0]} {
        dict unset kinds $name
        dict unset resized $name
    }
}

# cells and nets of the change, for the later stages, then the layout
set rows {}
dict for {name kind} $kinds {
    set reason ""
    foreach entry [concat $new_cell_masters $resized_start_cells] {
        if {[lindex $entry 0] eq $name} {
            set reason [lindex $entry 2]
        }
    }
    lappend rows [list $name [[[$block findInst $name] getMaster] getName] $kind $reason]
}
write_tsv $change_file {cell master kind reason} $rows
set rows {}
dict for {name kind} [changed_nets] {
    lappend rows [list $name $kind]
}
write_tsv $nets_file {net kind} $rows
write_tsv $build/eco_pins.tsv {pin old_net new_net} $moved_pins
write_tsv $build/eco_scan.tsv {flop neighbour chain clock scan_enable} $stitches
puts "eco place: [dict size $kinds] cells added or resized, [llength $rows] nets to route again"
write_stage eco_place

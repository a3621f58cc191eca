set here [file dirname [info script]]
source [file join $here .. .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here stage.tcl]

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

# An incremental session routes only what changed within it, so a net made
# in an earlier session without wires is made again here under its name.
proc reroute {names} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set removed 0
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK"} {
            error "clock net $name is on the list"
        }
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

set_global_routing_layer_adjustment $signal_layers $route_adjustment
set removed [reroute $nets]
puts "eco route: [llength $nets] nets routed again, $removed of them had wires"

# The changed nets' slews on the global routes, before detailed routing.
# Only a judgement for the record: the final stage holds the bound.
estimate_parasitics -global_routing
if {[catch {slew_table} rows]} {
    puts "eco route: no slew estimate on the global routes: $rows"
} else {
    set over 0
    foreach row $rows {
        if {[lindex $row 0] in $nets} {
            puts "eco route: global route estimate [lindex $row 0] [lindex $row 4] ps ([lindex $row 3])"
            incr over
        }
    }
    puts "eco route: $over changed nets over $slew_bound ps on the global routes"
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the change did not touch; those nets are routed again too.
set extra {}
proc route_details {} {
    set block [ord::get_db_block]
    set bottom_layer [lindex [split $::signal_layers -] 0]
    set held [hold_clock_wires]
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {
            tee -file $::build/reports/eco_detailed_route.log [list detailed_route \
                -bottom_routing_layer $bottom_layer -top_routing_layer $::top_routing_layer \
                -output_drc $::build/reports/eco_route_drc.rpt -verbose 1]
        } message]
        if {!$failed} break
        if {![string match *DRT-1231* $message] || $attempt >= $::reroute_attempts} {
            release_clock_wires $held
            error "detailed route: $message"
        }
        set file [open $::build/reports/eco_detailed_route.log]
        set access {}
        foreach line [split [read $file] \n] {
            if {![string match *DRT-1231* $line]} continue
            foreach word [regexp -all -inline {[^\s,;()']+} $line] {
                set net [$block findNet $word]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set access [$net getName] 1
                }
            }
        }
        close $file
        if {![dict size $access]} {
            error "detailed route stopped on DRT-1231 and names no net"
        }
        puts "DRT-1231 on [join [dict keys $access] {, }]: routed again"
        set ::extra [dict merge $::extra $access]
        reroute [dict keys $access]
    }
    release_clock_wires $held
    puts "eco route: [llength $held] clock nets held while routing"
}
route_details

# Slew rounds on the extracted routes: the driver of each net still over
# the bound less the routed margin grows one size, and its nets alone are
# routed again.
set routed_rows {}
set routed_nets {}
set grown_cells {}
for {set round 1} {$round <= $slew_rounds} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set_max_transition [expr {$slew_bound - $routed_slew_margin}] [current_design]
    set rows [slew_table]
    set_max_transition $slew_bound [current_design]
    set movable {}
    set names {}
    foreach row $rows {
        lassign $row net driver master cause slew
        set next [expr {$master eq "" ? "" : [next_size $master]}]
        if {$next eq ""} {
            puts "eco route slew round $round: $net $slew ps ($cause) has no larger driver"
            continue
        }
        set inst [$block findInst $driver]
        if {![replace_cell $inst $next]} {
            error "$driver cannot take $next"
        }
        puts "eco route slew round $round: $driver from $master to $next for $net ($cause, $slew ps)"
        dict set movable $driver 1
        dict set grown_cells $driver $cause
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
                dict set names [$pin_net getName] 1
            }
        }
    }
    if {![dict size $movable]} break
    legalize $movable
    reroute [dict keys $names]
    route_details
    foreach name [dict keys $names] {
        dict set routed_nets $name resized
    }
}
dict for {name cause} $grown_cells {
    lappend routed_rows [list $name [[[$block findInst $name] getMaster] getName] resized $cause]
}

# Hold rounds on the extracted routes: the estimates at placement read the
# ring's input wires longer than the router makes them. Each end under the
# floor at FF gets a delay cell at its sink, whose nets alone are routed.
foreach mode {func shift} {
    if {$mode eq "shift"} {
        set_mode shift
        read_constraints $::env(SHIFT_SDC)
    }
    for {set round 1} {1} {incr round} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        set misses {}
        foreach end [find_timing_paths -path_delay min -scenes $hold_corner -slack_max $hold_floor \
                -group_path_count 100000 -endpoint_path_count 1] {
            lappend misses [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        }
        puts [format "eco route hold %s round %d: %d ends under %.1f ps at %s" $mode $round [llength $misses] $hold_floor $hold_corner]
        if {![llength $misses]} break
        if {$round > $hold_rounds || [llength $misses] > $hold_miss_limit} {
            error "[llength $misses] ends under the hold floor in $mode after [expr {$round - 1}] routed rounds"
        }
        set movable {}
        set names {}
        foreach inst [pad_hold $misses] {
            dict set movable [$inst getName] 1
            lappend routed_rows [list [$inst getName] [[$inst getMaster] getName] new hold]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set names [$net getName] 1
                }
            }
        }
        legalize $movable
        reroute [dict keys $names]
        route_details
        foreach name [dict keys $names] {
            dict set routed_nets $name hold
        }
    }
}
write_tsv $routed_cells_file {cell master kind cause} $routed_rows
set rows {}
dict for {name kind} $routed_nets {
    lappend rows [list $name $kind]
}
write_tsv $routed_nets_file {net kind} $rows
puts "eco route: [dict size $grown_cells] drivers grown and [expr {[llength $routed_rows] - [dict size $grown_cells]}] hold cells on the extracted routes"
puts "eco route: [dict size $extra] untouched nets routed again after DRT-1231"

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

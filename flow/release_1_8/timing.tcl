# A session times one mode at a time. The first mode that is named takes
# over the corners, and any later one has none and is left untimed with only
# a warning, so a stage times func first and switches to shift once, last.
proc switch_to_shift {} {
    set_mode shift
    read_constraints $::env(SHIFT_SDC)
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

proc write_tsv {path header rows} {
    set file [open $path w]
    puts $file [join $header \t]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

# worst slack of one pin at one corner, or "" where no path ends there
proc pin_slack {pin corner delay} {
    set ends [find_timing_paths -to [get_pins $pin] -scenes $corner -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The data and scan inputs of the loop registers. Scan enable is held by
# case analysis in both modes, so it is never timed and is left out.
proc loop_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp $::loop_registers $name]} continue
        foreach pin {D SI} {
            if {[$inst findITerm $pin] ne "NULL"} {
                lappend pins $name/$pin
            }
        }
    }
    return [lsort $pins]
}

# {pin setup hold} for each pin, setup at the slow corner and hold at the
# fast one, "" where untimed
proc endpoint_timing {pins} {
    lmap pin $pins {
        list $pin [pin_slack $pin $::setup_corner max] [pin_slack $pin $::hold_corner min]
    }
}

# endpoints of the whole block under a bar, as {pin slack}
proc block_misses {corner delay bar} {
    set misses {}
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -slack_max $bar \
            -group_path_count 100000 -endpoint_path_count 1] {
        lappend misses [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    return $misses
}

proc block_worst {corner delay} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_block {mode} {
    foreach corner $::corners {
        puts [format "block %s %s: worst setup %.1f ps, worst hold %.1f ps" $mode $corner \
            [block_worst $corner max] [block_worst $corner min]]
    }
}

proc format_slack {value} {
    expr {$value eq "" ? "untimed" : [format %.1f $value]}
}

# names as the parasitics file writes them
proc spef_name {name} {
    regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&}
}

# pins of a net in the database, by plain name, as {driver x y master}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        dict set pins "[string map {\\ {}} [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]" \
            [list [$iterm isOutputSignal] [$box xCenter] [$box yCenter] [[[$iterm getInst] getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        dict set pins [string map {\\ {}} [$bterm getName]] [list [expr {[$bterm getIoType] eq "INPUT"}] [$box xCenter] [$box yCenter] ""]
    }
    return $pins
}

# One net of the start's parasitics, changed as the database now connects
# it: a load that left keeps its wire as an open branch, and a new load
# hangs on the nearest old pin by a branch of estimated wire. An empty
# result leaves the net to the estimates.
proc changed_spef_net {lines names net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pins [net_pins $net]
    lassign [lindex $lines 0] - reference total
    set section ""
    set tokens {}
    set drivers {}
    set body {}
    set count 0
    foreach line $lines {
        set fields [split [string trim $line]]
        if {[lindex $fields 0] in {*CONN *CAP *RES *END}} {
            set section [lindex $fields 0]
            continue
        }
        if {$section eq "*CONN"} {
            lassign $fields kind token direction
            set reference_name [expr {$kind eq "*P" ? $token : [lindex [split $token :] 0]}]
            if {[dict exists $names $reference_name]} {
                set reference_name [dict get $names $reference_name]
            }
            set key [string map {\\ {}} $reference_name]
            if {$kind eq "*I"} {
                append key :[lindex [split $token :] end]
            }
            dict set tokens $key [list $token $line]
            if {$direction in {O B}} {
                lappend drivers $key
            }
        } elseif {$section in {*CAP *RES}} {
            lappend body [list $section $fields]
            set count [expr {max($count, [lindex $fields 0])}]
        }
    }
    set db_drivers {}
    dict for {key pin} $pins {
        if {[lindex $pin 0]} {
            lappend db_drivers $key
        }
    }
    if {[lsort $drivers] ne [lsort $db_drivers]} {
        return {}
    }

    set renamed {}
    set connections {}
    set index 9000000
    dict for {key entry} $tokens {
        if {[dict exists $pins $key]} {
            lappend connections [lindex $entry 1]
        } else {
            dict set renamed [lindex $entry 0] $reference:[incr index]
        }
    }
    set caps {}
    set resistors {}
    foreach entry $body {
        lassign $entry section fields
        set fields [lmap field $fields {expr {[dict exists $renamed $field] ? [dict get $renamed $field] : $field}}]
        if {$section eq "*CAP"} {
            lappend caps [join $fields]
        } else {
            lappend resistors [join $fields]
        }
    }

    set resistance [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-6}]
    set capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
    dict for {key pin} $pins {
        if {[dict exists $tokens $key]} continue
        lassign $pin - x y master
        set nearest ""
        set distance 0
        dict for {old entry} $tokens {
            if {![dict exists $pins $old]} continue
            lassign [dict get $pins $old] - u v
            set length [expr {double(abs($x - $u) + abs($y - $v)) / $dbu}]
            if {$nearest eq "" || $length < $distance} {
                set nearest [lindex $entry 0]
                set distance $length
            }
        }
        if {$nearest eq ""} {
            return {}
        }
        set distance [expr {max($distance, 0.1)}]
        lassign [split $key :] instance pin_name
        set token [spef_name $instance]:$pin_name
        lappend connections "*I $token I *D $master"
        set branch [expr {$distance * $capacitance}]
        lappend caps "[incr count] $token $branch"
        lappend resistors "[incr count] $nearest $token [expr {$distance * $resistance}]"
        set total [expr {$total + $branch}]
    }
    concat [list "*D_NET $reference $total" *CONN] $connections [list *CAP] $caps [list *RES] $resistors [list *END]
}

# The timer reads the start's extraction for the nets that the change left
# alone, and for the changed nets that kept their driver, as above. New
# nets and nets with another driver keep the estimates made before.
proc read_start_parasitics {changed_nets} {
    set block [ord::get_db_block]
    set changed {}
    foreach name $changed_nets {
        dict set changed [string map {\\ {}} $name] $name
    }
    set source [open $::start_parasitics]
    set target [open $::build/eco_start.spef w]
    set names {}
    set section ""
    set held {}
    set kept 0
    set estimated 0
    while {[gets $source line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {[string match {\*D_NET *} $line]} {
            set section nets
            set name [lindex [split $line] 1]
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            set name [string map {\\ {}} $name]
            if {[dict exists $changed $name]} {
                set held [list $line]
                set net [$block findNet [dict get $changed $name]]
                continue
            }
        } elseif {$section eq "map" && [regexp {^(\*\d+) (.+)$} $line - index name]} {
            dict set names $index $name
        }
        if {![llength $held]} {
            puts $target $line
            continue
        }
        lappend held $line
        if {[string match {\*END*} $line]} {
            set lines [changed_spef_net $held $names $net]
            if {[llength $lines]} {
                puts $target [join $lines \n]
                incr kept
            } else {
                incr estimated
            }
            set held {}
        }
    }
    close $source
    close $target
    read_spef $::build/eco_start.spef
    puts "start parasitics: $kept changed nets keep their extraction, $estimated are estimated, [expr {[llength $changed_nets] - $kept - $estimated}] are new"
}

# register and macro inputs on the changed nets, clock and scan enable
# pins aside, and the new registers' own
proc eco_endpoints {nets flops} {
    set block [ord::get_db_block]
    set pins {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name"
        }
        if {[$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock]) && [[$iterm getMTerm] getName] ni {CLK SE}} {
                dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
            }
        }
    }
    foreach name $flops {
        foreach pin {D SI} {
            dict set pins $name/$pin 1
        }
    }
    lsort [dict keys $pins]
}

# The start's own misses of a bar stand where they are no worse than they
# were; any other endpoint under a bar is the change's. The start's figures
# are kept to 0.1 ps, so half of that is allowed for the rounding.
proc start_figures {mode kind} {
    set figures {}
    foreach row $::start_rows {
        if {[dict get $row mode] eq $mode && [dict get $row kind] eq $kind} {
            dict set figures [string map {\\ {}} [dict get $row pin]] [list [dict get $row setup] [dict get $row hold]]
        }
    }
    return $figures
}

proc new_misses {mode kind} {
    if {$kind eq "setup"} {
        set found [block_misses $::setup_corner max $::eco_setup_margin]
    } else {
        set found [block_misses $::hold_corner min $::eco_hold_margin]
    }
    set before [start_figures $mode $kind]
    set misses {}
    foreach miss $found {
        lassign $miss pin slack
        if {[dict exists $before $pin]} {
            set was [lindex [dict get $before $pin] [expr {$kind eq "setup" ? 0 : 1}]]
            if {$slack >= $was - 0.05} {
                puts [format "block %s %s: %s %.1f ps, %s ps at the start" $mode $kind $pin $slack $was]
                continue
            }
        }
        lappend misses $miss
    }
    return $misses
}

# A line for each endpoint of the change, and the worst of each loop
# register; returns the misses of the bars and the figures.
proc report_endpoints {mode eco_pins} {
    set failures {}
    set rows {}
    foreach entry [endpoint_timing $eco_pins] {
        lassign $entry pin setup hold
        puts [format "changed endpoint %s %s: setup %s ps, hold %s ps" $mode $pin [format_slack $setup] [format_slack $hold]]
        lappend rows [list $mode eco $pin [format_slack $setup] [format_slack $hold]]
        if {$setup eq "" && $hold eq ""} {
            lappend failures "$pin is not timed"
        }
        if {$setup ne "" && $setup < $::eco_setup_margin} {
            lappend failures [format "%s setup %.1f ps" $pin $setup]
        }
        if {$hold ne "" && $hold < $::eco_hold_margin} {
            lappend failures [format "%s hold %.1f ps" $pin $hold]
        }
    }

    set before [start_figures $mode loop]
    set worst_setup {}
    set worst_hold {}
    foreach entry [endpoint_timing [loop_pins]] {
        lassign $entry pin setup hold
        lappend rows [list $mode loop $pin [format_slack $setup] [format_slack $hold]]
        set was [expr {[dict exists $before [string map {\\ {}} $pin]] ? [dict get $before [string map {\\ {}} $pin]] : {untimed untimed}}]
        foreach value [list $setup $hold] start $was kind {setup hold} {
            if {$value eq "" && $start ne "untimed"} {
                lappend failures "$pin: $kind no longer timed"
            }
        }
        if {$setup ne "" && $setup < $::eco_setup_margin} {
            lappend failures [format "%s setup %.1f ps" $pin $setup]
        }
        if {$hold ne "" && $hold < $::eco_hold_margin} {
            lappend failures [format "%s hold %.1f ps" $pin $hold]
        }
        regsub {\\?\[.*$|\$.*$} [lindex [split $pin /] 0] {} register
        if {$setup ne "" && (![dict exists $worst_setup $register] || $setup < [dict get $worst_setup $register])} {
            dict set worst_setup $register $setup
        }
        if {$hold ne "" && (![dict exists $worst_hold $register] || $hold < [dict get $worst_hold $register])} {
            dict set worst_hold $register $hold
        }
    }
    foreach register [lsort -unique [concat [dict keys $worst_setup] [dict keys $worst_hold]]] {
        set setup [expr {[dict exists $worst_setup $register] ? [dict get $worst_setup $register] : ""}]
        set hold [expr {[dict exists $worst_hold $register] ? [dict get $worst_hold $register] : ""}]
        puts [format "loop %s %s: worst setup %s ps, worst hold %s ps" $mode $register [format_slack $setup] [format_slack $hold]]
    }

    report_block $mode
    set reported {}
    foreach row $rows {
        dict set reported [string map {\\ {}} [lindex $row 2]] 1
    }
    foreach kind {setup hold} {
        foreach miss [new_misses $mode $kind] {
            if {[dict exists $reported [lindex $miss 0]]} continue
            lappend failures [format "block %s %s %.1f ps" [lindex $miss 0] $kind [lindex $miss 1]]
        }
    }
    return [list $failures $rows]
}

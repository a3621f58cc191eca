# clock arrival at the registers, at the slow and fast corners
source [file join [file dirname [info script]] .. flow corners.tcl]

set def [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build/6_final.def"}]
load_corners $def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

set insertion_limit 300.0
set skew_limit 30.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT)] && $::env(CLOCK_INSERTION_LIMIT) ne ""} {
    set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

# parasitics
# The router's extraction reads the mean clock arrival up to 1.4 ps under
# sign-off's, also with sign-off's cut resistances set, so the SPEF of a
# sign-off run of the same layout is read for each corner where one is named.
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
    foreach corner $corners {
        set spef [file join $::env(CLOCK_SPEF_DIR) $corner.spef]
        if {![file exists $spef]} {
            error "no parasitics for corner $corner: $spef"
        }
        read_spef -corner $corner $spef
    }
    set parasitics "sign-off's SPEF in $::env(CLOCK_SPEF_DIR)"
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        error "the layout is not routed, so its clock arrivals mean nothing"
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set parasitics "own extraction"
}
puts "parasitics: $parasitics"

# register clock pins
# As in sign-off, every register and latch counts with its active edge, and
# macros and clock gates are left out because they are no sinks of the tree.
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}

proc sinks {clock} {
    set found {}
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers $option $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $::macros} continue
            set gate 0
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $out]} {
                    set gate 1
                }
            }
            if {!$gate} {
                dict set found [get_full_name $pin] $edge
            }
        }
    }
    return $found
}

# Latency of the active edge, midway between the early and the late
# arrival as sign-off takes it, so that the derate counts on neither side.
# A clock that reaches the pin inverted gives no such arrival and stops the
# report.
proc latency {pin clock edge corner} {
    set mark [expr {$edge eq "rise" ? {\^\) r} : {v\) r \S+ f}}]
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set start [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 [get_pins [string map {\\ \\\\ [ \\[ ] \\]} $pin]]
    }
    if {![regexp "\\($clock $mark (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
        error "no $edge arrival of $clock at $pin in corner $corner"
    }
    expr {($early + $late) / 2.0 - $start}
}

# port registers
# Every data port counts, scan ports too. The resets are bounded by
# set_max_delay and not timed to an edge, so their synchronizers' first
# flops are no port registers, as in sign-off.
set unclocked_ports {core_rst_n cfg_rst_n}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $clock_ports $unclocked_ports]} {
        lappend inputs $port
    }
}
set at_ports {}
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    dict set at_ports [get_full_name $cell] 1
}

set failures 0
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    set pins [sinks $clock]
    if {![dict size $pins]} {
        error "$clock reaches no register"
    }
    set ported [dict filter $pins script {pin edge} {
        dict exists $at_ports [string range $pin 0 [string last / $pin]-1]
    }]
    if {![dict size $ported]} {
        error "no port registers found for $clock"
    }
    foreach corner $corners {
        set sum 0.0
        set arrivals {}
        dict for {pin edge} $pins {
            set time [latency $pin $clock $edge $corner]
            set sum [expr {$sum + $time}]
            if {[dict exists $ported $pin]} {
                lappend arrivals [list $time $pin]
            }
        }
        set mean [expr {$sum / [dict size $pins]}]
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest first
        lassign [lindex $arrivals end] latest last
        set skew [expr {$latest - $earliest}]
        set offset [expr {max($latest - $mean, $mean - $earliest)}]
        set verdict pass
        if {$latest >= $insertion_limit || $skew > $skew_limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-8s %-3s %5d sinks, mean %7.2f ps; %4d port registers: insertion %6.1f ps, skew %5.1f ps, off mean %5.1f ps (%s %.1f, %s %.1f) %s" \
            $clock $corner [dict size $pins] $mean [llength $arrivals] $latest $skew $offset $first $earliest $last $latest $verdict]
    }
}

if {$failures} {
    error "clock insertion or skew at port registers is over its limit ($insertion_limit ps, $skew_limit ps)"
}
puts "clock report passed"

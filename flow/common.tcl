source [file join [file dirname [info script]] settings.tcl]

# a speed grade's settings, on top of the block's
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
}

proc read_libraries {} {
    foreach lib $::env(LAYOUT_LIBS) {
        read_liberty $lib
    }
    set_dont_use $::dont_use_cells
    if {[llength $::freed_cells]} {
        unset_dont_use $::freed_cells
    }
}

# A repair that merges a port's buffer into the logic leaves the port
# driving logic directly, so every net from a port to its buffer is kept.
proc keep_port_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            $net setDoNotTouch 1
        }
    }
}

proc load_stage {def} {
    read_physical
    read_libraries
    read_def $def
    keep_port_buffers
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# supply pins of every cell, also of cells added by a stage
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# A name in the constraints that matches nothing must stop the flow, while
# the timer only warns. Each query checks its patterns one by one while the
# constraints are read.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set query_value_options {-filter -of_objects -hsc}

proc strict_query {command args} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {[string match -* $word]} {
            lappend options $word
            if {$word in $::query_value_options} {
                incr i
                lappend options [lindex $args $i]
            }
        } else {
            lappend patterns {*}$word
        }
    }
    set result [::sta::checked_$command {*}$args]
    if {![llength $result]} {
        error "constraint names nothing: $command $args"
    }
    foreach pattern $patterns {
        if {![llength [::sta::checked_$command {*}$options $pattern]]} {
            error "constraint names nothing: $command $pattern"
        }
    }
    return $result
}

proc read_constraints {sdc} {
    foreach command $::strict_queries {
        rename ::$command {}
        rename ::sta::$command ::sta::checked_$command
        proc ::sta::$command {args} "strict_query $command {*}\$args"
        interp alias {} ::$command {} ::sta::$command
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command $::strict_queries {
        interp alias {} ::$command {}
        rename ::sta::$command {}
        rename ::sta::checked_$command ::sta::$command
        namespace eval :: [list namespace import ::sta::$command]
    }
    if {$failed} {
        error $message
    }
}

# stop on any unconstrained endpoint, unclocked register, loop or clock fault
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set text [string trim $text]
    if {$text ne ""} {
        puts $text
        error "check_setup is not clean"
    }
}

# every supply pin on its net, and each net's grid in one piece
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# clock of each register, by instance name
proc register_domains {} {
    set domain {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
        }
    }
    return $domain
}

# registers whose D pin logic reaches back to a register of another clock:
# synchronizer first stages and the flops that take data held across
proc crossing_captures {domain} {
    set block [ord::get_db_block]
    set found {}
    foreach clock [lsort -unique [dict values $domain]] {
        set reached {}
        set queue {}
        dict for {name owner} $domain {
            if {$owner ne $clock} continue
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
        while {[llength $queue]} {
            set net [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    set name [$inst getName]
                    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain $name] && [dict get $domain $name] ne $clock} {
                        dict set found $name $clock
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    set next [$output getNet]
                    if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $reached [$next getName]]} {
                        dict set reached [$next getName] 1
                        lappend queue $next
                    }
                }
            }
        }
    }
    return $found
}

# SLVT cells at most the limit's share of all standard cells
proc check_vt_share {} {
    set total 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr total
        if {[string match *_SL [$master getName]]} {
            incr fast
        }
    }
    set share [expr {double($fast) / $total}]
    puts [format "SLVT cells: %d of %d (%.1f%%)" $fast $total [expr {100 * $share}]]
    if {$share > $::slvt_share_limit} {
        error "SLVT share over [expr {100 * $::slvt_share_limit}]%"
    }
}

proc report_stage_timing {name} {
    estimate_parasitics -placement
    puts "timing after $name"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
}

proc write_stage {name} {
    write_def $::build/$name.def
    write_verilog $::build/$name.v
}

# The test inputs have case values in function, which hide their nets from
# slew repair. They switch between shift and capture, so their trees are
# repaired with the case values lifted.
proc repair_electrical {} {
    set ports [get_ports {scan_en test_mode}]
    unset_case_analysis $ports
    repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
    set_case_analysis 0 $ports
}

# insertion delay and skew of each clock at the registers of its data ports,
# at the slow and fast corners
source [file join [file dirname [info script]] .. flow corners.tcl]

set def [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build/6_final.def"}]
load_corners $def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

set insertion_limit 300.0
set skew_limit 30.0

# data ports of each clock; scan, test and reset ports are left out
set port_groups {
    core_clk {wgt_* scl_* act_* psum_* ring_in* ring_out*}
    cfg_clk {cfg_in_* cfg_out_*}
}

set block [ord::get_db_block]

# routed wires are extracted, a placement is estimated
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# registers reached from a port's net through logic, forwards from an input
# or backwards from an output
proc port_registers {bterm} {
    set found {}
    set seen {}
    set queue [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue $next
                }
            }
        }
    }
    dict keys $found
}

# late arrival of the rising clock edge at a register's clock pin
proc clock_arrival {register clock corner} {
    set pin [get_pins "[string map {\\ \\\\} $register]/CLK"]
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no arrival of $clock at $register/CLK in corner $corner"
    }
    return $late
}

set failures 0
foreach {clock patterns} $port_groups {
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                foreach register [port_registers $bterm] {
                    dict set registers $register 1
                }
            }
        }
    }
    set registers [dict keys $registers]
    if {![llength $registers]} {
        error "no port registers found for $clock"
    }
    foreach corner $corners {
        set arrivals {}
        foreach register $registers {
            lappend arrivals [list [clock_arrival $register $clock $corner] $register]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest first
        lassign [lindex $arrivals end] latest last
        set skew [expr {$latest - $earliest}]
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + [lindex $arrival 0]}]
        }
        set mean [expr {$sum / [llength $arrivals]}]
        set verdict pass
        if {$latest >= $insertion_limit || $skew > $skew_limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-8s %-3s %4d port registers: insertion %6.1f ps, skew %5.1f ps, mean %6.1f ps (%s %.1f, %s %.1f) %s" \
            $clock $corner [llength $registers] $latest $skew $mean $first $earliest $last $latest $verdict]
    }
}

if {$failures} {
    error "clock insertion or skew at port registers is over its limit ($insertion_limit ps, $skew_limit ps)"
}
puts "clock report passed"

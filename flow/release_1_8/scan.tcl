# New flops join the scan chain just ahead of the nearest scan flop of
# their own module, and take that flop's clock leaf and scan enable. The
# chain's hold paths then keep their skew: a nearby leaf of another flop
# missed hold by 27 ps in release 1.1, where the neighbour's own leaf met it.

proc module_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    join [lrange $parts 0 end-1] .
}

proc is_scan_flop {inst} {
    regexp $::scan_flop_pattern [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the chain of a scan flop, by its scan input buffer, through buffers,
# inverters and lockup latches on the way back
proc chain_of {flop} {
    set inst $flop
    for {set step 0} {$step < 10000} {incr step} {
        set pin [expr {[is_scan_flop $inst] ? "SI" : ([$inst findITerm A] ne "NULL" ? "A" : "D")}]
        set net [pin_net $inst $pin]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of_net $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^scan_in_buffer_(\d+)$} [$inst getName] - chain]} {
            return $chain
        }
    }
    return ""
}

# the nearest start scan flop of the flop's module (or of an enclosing
# one), inside the flop's placement group where it has one
# A clock leaf takes at most two new flops, so that no leaf of the window's
# registers launches late by their added load.
set leaf_added {}
set leaf_limit 2

proc leaf_full {leaf} {
    expr {[dict exists $::leaf_added [$leaf getName]] && [dict get $::leaf_added [$leaf getName]] >= $::leaf_limit}
}

proc chain_neighbour {flop x y excluded} {
    set neighbour ""
    foreach spare_loop {0 1} {
        set neighbour [nearest_scan_flop $flop $x $y $excluded [$flop getGroup] $spare_loop]
        if {$neighbour eq "" && [$flop getGroup] ne "NULL"} {
            set neighbour [nearest_scan_flop $flop $x $y $excluded NULL $spare_loop]
        }
        if {$neighbour ne ""} break
    }
    if {$neighbour eq ""} {
        error "no scan flop of the module of [$flop getName] to join"
    }
    return $neighbour
}

# a flop placed in a region whose flops are of other modules joins the
# nearest one of its module outside it
proc nearest_scan_flop {flop x y excluded group {loop_leaf_ok 1}} {
    set module [module_of [$flop getName]]
    while {$module ne ""} {
        set best ""
        set best_distance 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $excluded [$inst getName]] || ![is_scan_flop $inst]} continue
            if {[string match $::spare_prefix* [$inst getName]]} continue
            if {[string first $module. [string map {\\ {}} [$inst getName]]] != 0} continue
            if {$group ne "NULL" && [$inst getGroup] ne $group} continue
            if {[pin_net $inst SI] eq "NULL" || [pin_net $inst SE] eq "NULL" || [pin_net $inst CLK] eq "NULL"} continue
            if {!$loop_leaf_ok && [leaf_full [pin_net $inst CLK]]} continue
            # only a free-running leaf: a gated one would change the new flop's function
            if {![regexp $::free_leaf_pattern [[pin_net $inst CLK] getName]]} continue
            set box [$inst getBBox]
            set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            return $best
        }
        set module [module_of $module]
    }
    return ""
}

proc stitch_flop {flop neighbour} {
    foreach pin {SE SI CLK} {
        if {[pin_net $flop $pin] ne "NULL"} {
            error "[$flop getName]/$pin is connected already"
        }
    }
    set leaf [pin_net $neighbour CLK]
    dict incr ::leaf_added [$leaf getName]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [pin_net $neighbour SE]

    # SDFHx1 has only QN, so the chain gains an inversion here
    set scan_input [$neighbour findITerm SI]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $chain_net
    set inverted [pin_net $flop QN]
    if {$inverted eq "NULL"} {
        set inverted [odb::dbNet_create [ord::get_db_block] "[$flop getName]_QN"]
        [$flop findITerm QN] connect $inverted
    }
    $scan_input connect $inverted
}

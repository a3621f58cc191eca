# Spare cells for later metal-only changes, a group in each region. Spare
# flops sit on the clock leaf of the region's flops with D tied low and join
# the region's scan chain; every other spare input is tied low and every output
# is left open.

set domain [register_domains]
set dbu [$block getDbUnitsPerMicron]

proc distance {inst x y} {
    set box [$inst getBBox]
    expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}
}

# the flop that launches into a scan input, through buffers and inverters
proc chain_source {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp $::scan_flop_pattern $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# occupied area in bins of one micron, fillers already removed
set bin $dbu
set occupied {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= ([$box xMax] - 1) / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= ([$box yMax] - 1) / $bin} {incr by} {
            set left [expr {max([$box xMin], $bx * $bin)}]
            set right [expr {min([$box xMax], ($bx + 1) * $bin)}]
            set bottom [expr {max([$box yMin], $by * $bin)}]
            set top [expr {min([$box yMax], ($by + 1) * $bin)}]
            dict incr occupied "$bx $by" [expr {($right - $left) * ($top - $bottom)}]
        }
    }
}

# free area of the window of spare_window microns around a cell
proc free_area {inst} {
    set box [$inst getBBox]
    set half [expr {$::spare_window / 2}]
    set cx [expr {[$box xCenter] / $::bin}]
    set cy [expr {[$box yCenter] / $::bin}]
    set free 0
    for {set bx [expr {$cx - $half}]} {$bx < $cx + $half} {incr bx} {
        for {set by [expr {$cy - $half}]} {$by < $cy + $half} {incr by} {
            set used [expr {[dict exists $::occupied "$bx $by"] ? [dict get $::occupied "$bx $by"] : 0}]
            incr free [expr {$::bin * $::bin - min($used, $::bin * $::bin)}]
        }
    }
    return $free
}

set spare_table {}
foreach {group pattern} $spare_groups {
    lassign [centre_of $pattern] x y

    # The chain is cut ahead of one of the region's scan flops near its
    # centre whose chain neighbour is on the same clock, the one with the
    # most free sites around it. The spare flops share that flop's clock
    # leaf, so the cut adds no skew to the chain's hold.
    set next ""
    set next_free 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp $pattern $name] || ![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
        if {[distance $inst $x $y] > $spare_reach * $dbu} continue
        set source [chain_source $inst]
        if {$source eq "" || ![dict exists $domain $name] || ![dict exists $domain [$source getName]]} continue
        if {[dict get $domain [$source getName]] ne [dict get $domain $name]} continue
        set free [free_area $inst]
        if {$next eq "" || $free > $next_free} {
            set next $inst
            set next_free $free
        }
    }
    if {$next eq ""} {
        error "spare group $group finds no scan flop to join"
    }
    set clock [dict get $domain [$next getName]]
    set leaf [[$next findITerm CLK] getNet]

    set tie_net [add_net spare_${group}_low]
    add_cell spare_${group}_tie $tie_low_master [list L $tie_net]
    set cells 0
    foreach {kind master count} $spare_cells {
        for {set index 0} {$index < $count} {incr index} {
            set name spare_${group}_$kind$index
            if {$kind eq "flop"} {
                set flop [add_cell $name $master [list CLK $leaf SE [net_of $next SE] D $tie_net]]
                set scan_input [$next findITerm SI]
                set chain_net [$scan_input getNet]
                $scan_input disconnect
                [$flop findITerm SI] connect $chain_net
                set inverted [add_net ${name}_QN]
                [$flop findITerm QN] connect $inverted
                $scan_input connect $inverted
            } else {
                set inputs {}
                foreach mterm [[$db findMaster $master] getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        dict set inputs [$mterm getName] $tie_net
                    }
                }
                add_cell $name $master $inputs
            }
            incr cells
        }
    }
    $tie_net setDoNotTouch 1
    lassign [$next getLocation] x y
    foreach inst [lrange $new_cells end-$cells end] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    lappend spare_table [list $group $clock [$leaf getName] [$next getName] [expr {$cells + 1}] $x $y]
    puts [format "spare group %s: %d cells at %.1f %.1f um, %s leaf %s, chain ahead of %s" $group [expr {$cells + 1}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock [$leaf getName] [$next getName]]
}

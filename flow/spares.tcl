# Spare cell groups placed with the logic, by the groups of release 1.1 (its
# spares.tcl). Each group starts on its chain neighbour and joins that
# neighbour's placement region, since the placer keeps other cells out.

set block [ord::get_db_block]
set db [ord::get_db]
set new_cells {}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
    }
    return $net
}

proc add_cell {name master pins} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no cell $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    odb::dbNet_create $::block $name
}

proc centre_of {pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        incr count
    }
    if {!$count} {
        error "no instance matches $pattern"
    }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

source [file join [file dirname [info script]] release_1_1 spares.tcl]

set joined 0
foreach entry $spare_table {
    lassign $entry group clock leaf next
    set region_group [[$block findInst $next] getGroup]
    if {$region_group eq "NULL"} continue
    foreach inst $new_cells {
        if {[string match spare_${group}_* [$inst getName]]} {
            $region_group addInst $inst
            incr joined
        }
    }
}
puts "spare cells: [llength $new_cells] in [llength $spare_table] groups, $joined of them in placement regions"

# the clock gate that drives a net, or nothing for a clock port
proc gate_ahead {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match ICG* [[$driver getMaster] getName]]} {
            error "spare clock [$net getName] comes from [$driver getName], neither a clock port nor a clock gate"
        }
        return $driver
    }
    return ""
}

# Spare flops take the clock ahead of any clock gate, where the settings ask
# for it. A storage gate that only a write opens stays shut through reset,
# and a spare behind it keeps its power-up state, which sign-off's
# equivalence check cannot take as constant.
if {[info exists spare_free_clock] && $spare_free_clock} {
    set freed 0
    foreach inst $new_cells {
        if {![[$inst getMaster] isSequential]} continue
        set clock_pin [$inst findITerm CLK]
        set clock [$clock_pin getNet]
        while {[set gate [gate_ahead $clock]] ne ""} {
            set clock [net_of $gate CLK]
        }
        if {$clock ne [$clock_pin getNet]} {
            $clock_pin disconnect
            $clock_pin connect $clock
            incr freed
        }
    }
    puts "spare flops moved ahead of their clock gates: $freed"
}

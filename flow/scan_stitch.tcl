# scan chains by location: scan flops in a snake of vertical strips, cut
# into equal chains; the register ring's flops form one run inside one
# chain, so that every chain starts and ends on core_clk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set domain [register_domains]
set captures [crossing_captures $domain]

set flops {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan flop $name has no clock"
    }
    lappend flops $inst
}

# snake order: strips west to east, alternately up and down
set core [$block getCoreArea]
set keyed {}
foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {double([$box xCenter] - [$core xMin]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    set strip [expr {int($x / $scan_strip_width)}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $x $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 3 }]

# register ring flops as one run where the first of them falls, never first or last
set core_order {}
set ring_order {}
set ring_at -1
foreach inst $ordered {
    if {[dict get $domain [$inst getName]] eq "core_clk"} {
        lappend core_order $inst
    } else {
        if {$ring_at < 0} { set ring_at [llength $core_order] }
        lappend ring_order $inst
    }
}
set ring_at [expr {max(1, min($ring_at, [llength $core_order] - 1))}]

# The chains are cut at equal lengths, so the run is centred in the chain
# where it falls: a chain that started or ended on cfg_clk would cross
# clocks at its scan port.
set total [expr {[llength $core_order] + [llength $ring_order]}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set chain_first [expr {$chain * $total / $scan_chain_count}]
    set chain_length [expr {($chain + 1) * $total / $scan_chain_count - $chain_first}]
    if {$ring_at < $chain_first + $chain_length} break
}
if {[llength $ring_order] > $chain_length - 16} {
    error "the register ring's [llength $ring_order] scan flops do not fit inside one chain"
}
set ring_at [expr {$chain_first + ($chain_length - [llength $ring_order]) / 2}]
set ordered [linsert $core_order $ring_at {*}$ring_order]

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

# a net for an output pin that drives nothing yet
proc output_net {inst pin} {
    set net [net_of $inst $pin]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc place_near {inst anchor} {
    set box [$anchor getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# the unstitched netlist ties each scan output to a constant
proc remove_constant_driver {inst} {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        error "scan output driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
}

set chain_total [llength $ordered]
set latches 0
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $chain_total / $scan_chain_count}]
    set last [expr {($chain + 1) * $chain_total / $scan_chain_count - 1}]
    set members [lrange $ordered $first $last]

    # a chain never ends on a synchronizer's first stage, nor on another
    # flop that takes data from the other clock
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index > 0 && [dict exists $captures [[lindex $members $index] getName]]} {incr index -1} {}
    if {$index != $end} {
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    foreach end [list [lindex $members 0] [lindex $members end]] {
        if {[dict get $domain [$end getName]] ne "core_clk"} {
            error "chain $chain starts or ends on [$end getName], which is not on core_clk"
        }
    }

    # the scan input reaches its first flop through a port buffer, since the
    # port was unconnected when the ports were buffered
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$block findNet "scan_in\[$chain\]"]
    set source [odb::dbNet_create $block "scan_in_buffer_$chain\_Y"]
    [$buffer findITerm Y] connect $source
    place_near $buffer [lindex $members 0]
    set previous ""
    foreach inst $members {
        if {$previous ne ""} {
            set source [output_net $previous QN]
            if {[dict get $domain [$previous getName]] ne [dict get $domain [$inst getName]]} {
                # lockup latch on the launching clock, open while it is low
                set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$chain\_$latches"]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [net_of $previous CLK]
                set source [odb::dbNet_create $block "scan_lockup_$chain\_$latches\_Q"]
                [$latch findITerm Q] connect $source
                place_near $latch $previous
                incr latches
            }
        }
        [$inst findITerm SI] connect $source
        set previous $inst
    }

    # the last flop drives scan_out through a buffer
    set port_net [$block findNet "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            remove_constant_driver [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [output_net $previous QN]
    [$buffer findITerm Y] connect $port_net
    place_near $buffer $previous
    lappend chains [llength $members]
}
connect_supplies
puts "scan chains: [llength $chains], lengths [lsort -integer -unique $chains], lockup latches $latches"

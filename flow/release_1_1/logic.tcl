# Table count flags and ERRORS bit 3, added by hand to release 1.0's
# netlist. The gates follow the changed RTL one for one, and sign-off's
# equivalence checks hold them to it.

set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
    }
    return $net
}

# every new cell is logged, so the later stages find them by name
set new_cells {}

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

# a cell whose output drives a new net
proc add_gate {name master output pins} {
    set net [add_net ${name}_$output]
    add_cell $name $master [dict merge $pins [list $output $net]]
    return $net
}

# a register's true output: the inverter that synthesis hung on its QN
proc true_output {register} {
    set inverted [net_of $register QN]
    foreach iterm [$inverted getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return [add_gate "eco_q_[llength $::new_cells]" INVx1_ASAP7_75t_R Y [list A $inverted]]
}

# an input port's net behind its port buffer
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "port $port has no single port buffer"
    }
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# the cell that drives a pin, checked against the expected cell type
proc driver_of {inst pin master} {
    foreach iterm [[net_of $inst $pin] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match $master [[$driver getMaster] getName]]} {
                error "[$inst getName]/$pin is driven by [[$driver getMaster] getName], not $master"
            }
            return $driver
        }
    }
    error "[$inst getName]/$pin has no driver"
}

# New flops on the clock leaf and scan enable of a neighbour, stitched into
# the neighbour's chain just ahead of it. Their names escape the brackets as
# the database holds the synthesized names, or the bit index would be read
# as a bus index in the DEF and parasitics.
proc add_flop {name neighbour data} {
    set flop [add_cell $name $::eco_flop_master [list \
        CLK [net_of $neighbour CLK] SE [net_of $neighbour SE] D $data]]
    set scan_input [$neighbour findITerm SI]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $chain_net
    set inverted [add_net "${name}_QN"]
    [$flop findITerm QN] connect $inverted
    $scan_input connect $inverted
    return $flop
}

# centre of a group of start cells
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

# first places of the new cells, taken before any is added
set flag_centre [centre_of $flag_anchor_registers]
set error_centre [centre_of $error_anchor_registers]


# table write registers
set write [find_inst {u_window.table_write_q$_DFF_P_}]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [net_of [find_inst "u_window.table_address_q\[$bit\]\$_DFFE_PP_"] QN]
}
proc data_bit {bit} {
    true_output [find_inst "u_window.table_data_q\[$bit\]\$_DFFE_PP_"]
}

# address 0 starts a record
set low_zero [add_gate eco_tc_address_low AND4x1_ASAP7_75t_R Y [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]]]
set high_zero [add_gate eco_tc_address_high AND4x1_ASAP7_75t_R Y [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7]]]
set record_first [add_gate eco_tc_record_first AND2x2_ASAP7_75t_R Y [list A $low_zero B $high_zero]]

# one flag per tensor: set by a bit count above 8, cleared at word 0
set write_true [true_output $write]
set write_inverted [net_of $write QN]
set flag_neighbour [find_inst {u_window.table_address_q[1]$_DFFE_PP_}]
set flag_true {}
foreach tensor {0 1} {
    set top [expr {$tensor ? 23 : 7}]
    set count_high [add_gate eco_tc_count_high_$tensor OA31x2_ASAP7_75t_R Y [list \
        A1 [data_bit [expr {$top - 3}]] A2 [data_bit [expr {$top - 2}]] A3 [data_bit [expr {$top - 1}]] B1 [data_bit $top]]]
    set flag_data [add_net "eco_tc_flag_data_$tensor"]
    set flag [add_flop "u_window.table_flags_q\\\[$tensor\\\]\$_DFFE_PP_" $flag_neighbour $flag_data]
    set flag_inverted [net_of $flag QN]
    set kept [add_gate eco_tc_flag_kept_$tensor NOR2x1_ASAP7_75t_R Y [list A $flag_inverted B $record_first]]
    set written [add_gate eco_tc_flag_written_$tensor OR2x2_ASAP7_75t_R Y [list A $count_high B $kept]]
    set current [add_gate eco_tc_flag_true_$tensor INVx1_ASAP7_75t_R Y [list A $flag_inverted]]
    add_cell eco_tc_flag_select_$tensor AO22x1_ASAP7_75t_R [list \
        A1 $write_true A2 $written B1 $write_inverted B2 $current Y $flag_data]
    lappend flag_true $current
}

# the tile's tensor selects its flag in the cycle the lanes load it; the
# event is kept inverted for the error bit's AOI
set tensor [find_inst {u_window.pending_tensor_q$_DFFE_PP_}]
set load [find_inst {u_control.load_q$_DFF_P_}]
set flag_unselected [add_gate eco_tc_flag_unselected AOI22x1_ASAP7_75t_R Y [list \
    A1 [true_output $tensor] A2 [lindex $flag_true 1] B1 [net_of $tensor QN] B2 [lindex $flag_true 0]]]
set no_event [add_gate eco_tc_no_event OR2x2_ASAP7_75t_R Y [list A [net_of $load QN] B $flag_unselected]]

# Bit 3 copies bits 0 to 2: their reset-or-CLEAR net and their SNAPSHOT
# selects are taken from the cells that drive bit 0.
set error_0 [find_inst {u_config.errors[0]$_DFF_P_}]
set snapshot_0 [find_inst {u_config.errors_snapshot[0]$_DFFE_PP_}]
set error_update [driver_of $error_0 D AOI21x1_*]
set snapshot_update [driver_of $snapshot_0 D OAI22x1_*]
if {[net_of $error_update A1] ne [net_of $error_0 QN] || [net_of $snapshot_update A2] ne [net_of $snapshot_0 QN]} {
    error "bit 0 of the error registers is not built as expected"
}
set error_data [add_net eco_tc_error_data]
set error_3 [add_flop {u_config.errors\[3\]$_DFF_P_} $snapshot_0 $error_data]
set snapshot_data [add_net eco_tc_snapshot_data]
set snapshot_3 [add_flop {u_config.errors_snapshot\[3\]$_DFFE_PP_} $snapshot_0 $snapshot_data]
add_cell eco_tc_error_update AOI21x1_ASAP7_75t_R [list \
    A1 [net_of $error_3 QN] A2 $no_event B [net_of $error_update B] Y $error_data]
add_cell eco_tc_snapshot_update OAI22x1_ASAP7_75t_R [list \
    A1 [net_of $snapshot_update A1] A2 [net_of $snapshot_3 QN] B1 [net_of $snapshot_update B1] B2 [net_of $error_3 QN] Y $snapshot_data]

# read of 0x17 on the ring: a request with hop count 0 for this node
set frame {}
for {set bit 32} {$bit < 48} {incr bit} {
    dict set frame $bit [port_net "cfg_in_data\[$bit\]"]
}
proc frame_bits {bits} {
    lmap bit $bits { dict get $::frame $bit }
}
set zero_groups {}
foreach {group bits} {write_hops {47 46 45 44} hops {43 42 41 40} address {39 38 37 35}} {
    lassign [frame_bits $bits] a b c d
    lappend zero_groups [add_gate eco_tc_frame_$group OR4x1_ASAP7_75t_R Y [list A $a B $b C $c D $d]]
}
lassign $zero_groups a b c
set frame_zeros [add_gate eco_tc_frame_zeros NOR3x1_ASAP7_75t_R Y [list A $a B $b C $c]]
lassign [frame_bits {36 34 33 32}] a b c d
set frame_ones [add_gate eco_tc_frame_ones AND4x1_ASAP7_75t_R Y [list A $a B $b C $c D $d]]

# the ring node's synchronized reset, rebuilt from its synchronizer and
# the test_mode bypass
set test_mode [port_net test_mode]
set reset_stage [find_inst {u_cfg_reset.stage_second$_DFF_P_}]
set reset_held [add_gate eco_tc_reset_held NOR2x1_ASAP7_75t_R Y [list A $test_mode B [net_of $reset_stage QN]]]
set reset_released [add_gate eco_tc_reset_released AO21x1_ASAP7_75t_R Y [list A1 [port_net cfg_rst_n] A2 $test_mode B $reset_held]]

set frame_read [add_gate eco_tc_frame_read AND4x1_ASAP7_75t_R Y [list \
    A $frame_zeros B $frame_ones C [port_net cfg_in_valid] D $reset_released]]
set snapped [find_inst {u_config.snapped$_DFFE_PP_}]
set snapshot_3_true [add_gate eco_tc_snapshot_true INVx1_ASAP7_75t_R Y [list A [net_of $snapshot_3 QN]]]
set read_bit [add_gate eco_tc_read_bit AND3x1_ASAP7_75t_R Y [list A $frame_read B [true_output $snapped] C $snapshot_3_true]]

# Bit 3 of the frame read 0 at 0x17 before, so the new term is ORed into
# the response register's input.
set response [find_inst {u_config.out_data[3]$_SDFF_PP0_}]
set response_input [$response findITerm D]
set previous [$response_input getNet]
$response_input disconnect
set response_data [add_net eco_tc_response_data]
add_cell eco_tc_response OR2x2_ASAP7_75t_R [list A $read_bit B $previous Y $response_data]
$response_input connect $response_data

# first places, by group, for the legalizer
foreach inst $new_cells {
    set name [$inst getName]
    if {[string match u_window.* $name] || [regexp {^eco_tc_(address|record|count|flag)} $name] || [string match eco_q_* $name]} {
        lassign $flag_centre x y
    } else {
        lassign $error_centre x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "table count logic: [llength $new_cells] cells"

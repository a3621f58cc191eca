# PARAM's revision field on release 1.1's spare cells. Only connections
# change: every cell keeps its master, place and orientation, and the
# changes are listed for the wiring step.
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

# a spare of the ring node group, still on its tie net
proc spare {name master function} {
    set inst [find_inst $::spare_prefix$name]
    if {![string match $master* [[$inst getMaster] getName]]} {
        error "spare $name is [[$inst getMaster] getName], not $master"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne $::spare_tie} {
            error "spare $name/[[$iterm getMTerm] getName] is not on the tie net"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "spare $name drives [[$iterm getNet] getName]"
        }
    }
    dict set ::used $name [list [[$inst getMaster] getName] $function]
    return $inst
}

# every connection made or broken is logged with its pin's shapes
set changes {}
set new_nets {}

proc log_change {action net iterm} {
    lappend ::changes [list $action [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_shapes $iterm]]
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        log_change remove $old $iterm
        $iterm disconnect
    }
    $iterm connect $net
    log_change add $net $iterm
}

proc add_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    lappend ::new_nets $name
    odb::dbNet_create $::block $name
}

# a spare gate takes its inputs and drives a new net
proc use_gate {function name master inputs} {
    set inst [spare $name $master $function]
    dict for {pin net} $inputs {
        move_pin $inst $pin $net
    }
    set output [add_net eco_rev_$function]
    move_pin $inst Y $output
    return $output
}

proc source_net {inst pin driver_pattern} {
    set net [net_of [find_inst $inst] $pin]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match $driver_pattern [[$iterm getInst] getName]]} {
            return $net
        }
    }
    error "$inst/$pin is not driven by $driver_pattern"
}

set used {}
set tie [$block findNet $spare_tie]

# frame fields of release 1.1's read of 0x17
set upper [source_net eco_tc_frame_zeros A eco_tc_frame_write_hops]
set hops [source_net eco_tc_frame_zeros B eco_tc_frame_hops]
set address [source_net eco_tc_frame_zeros C eco_tc_frame_address]
set released [source_net eco_tc_frame_read D eco_tc_reset_released]
set valid [port_net cfg_in_valid]
foreach bit {32 33 34 36} {
    set frame($bit) [port_net "cfg_in_data\[$bit\]"]
}

# a request with hop count 0 that reads 0x01, in a valid cycle out of reset
dict with read_cells {
    set zeros_high [use_gate zero_upper $zero_upper NOR2 [list A $upper B $hops]]
    set zeros_address [use_gate zero_address $zero_address NOR2 [list A $address B $frame(33)]]
    set zeros_middle [use_gate zero_middle $zero_middle NOR2 [list A $frame(34) B $frame(36)]]
    set upper_address [use_gate upper_address $upper_address NAND2 [list A $zeros_high B $zeros_address]]
    set middle_first [use_gate middle_first $middle_first NAND2 [list A $zeros_middle B $frame(32)]]
    set frame_valid [use_gate frame_valid $frame_valid NAND2 [list A $valid B $released]]
    set frame_bits [use_gate frame_bits $frame_bits NOR2 [list A $upper_address B $middle_first]]
    set frame_bits_low [use_gate frame_bits_low $frame_bits_low INV [list A $frame_bits]]
    set read_param [use_gate read_param $read_param NOR2 [list A $frame_bits_low B $frame_valid]]
}

# the constant 1 of the revision bits, from the inverter on the tie net
set one_inst [spare $one_cell INV one]
set one [add_net eco_rev_one]
move_pin $one_inst Y $one

# each bit: response input = previous input OR (read of 0x01 AND constant);
# the constant pin stays on the tie net for a 0 and takes the inverter for a 1
set tie_points {}
dict for {bit cells} $bit_cells {
    set value [expr {($revision >> ($bit - 4)) & 1}]
    set constant [expr {$value ? $one : $tie}]
    set response [find_inst "u_config.out_data\[$bit\]\$_SDFF_PP0_"]
    set previous [net_of $response D]
    set data [add_net eco_rev_data_$bit]
    dict with cells {
        if {$kind eq "ao"} {
            set inst [spare $select AO22 data_$bit]
            move_pin $inst A1 $read_param
            if {$value} {
                move_pin $inst A2 $constant
            }
            move_pin $inst B1 $previous
            move_pin $inst B2 $previous
            move_pin $inst Y $data
            lappend tie_points [list $bit $value $spare_prefix$select A2]
        } else {
            set inst [spare $select NAND2 select_$bit]
            move_pin $inst A $read_param
            if {$value} {
                move_pin $inst B $constant
            }
            set selected [add_net eco_rev_select_$bit]
            move_pin $inst Y $selected
            set inverted [use_gate previous_$bit $invert INV [list A $previous]]
            set merged [spare $merge NAND2 data_$bit]
            move_pin $merged A $selected
            move_pin $merged B $inverted
            move_pin $merged Y $data
            lappend tie_points [list $bit $value $spare_prefix$select B]
        }
    }
    move_pin $response D $data
}

# the spares' unused inputs stay tied
foreach name [dict keys $used] {
    set inst [find_inst $spare_prefix$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "$spare_prefix$name/[[$iterm getMTerm] getName] is left open"
        }
    }
}
puts "revision field: [dict size $used] spare cells used, [llength $new_nets] new nets, [llength $changes] pin changes"

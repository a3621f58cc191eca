set here [file dirname [info script]]
source [file join $here .. .. common.tcl]
source [file join $here settings.tcl]
source [file join $here .. .. release_1_2 shapes.tcl]

read_physical
read_def $start_def
set block [ord::get_db_block]
file mkdir $work

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin drives nothing"
    }
    return $net
}

# the group's flops, all on the write gate's leaf
set gate [find_inst $write_gate$gate_cell]
set spares {}
set old_leaf ""
foreach inst [$block getInsts] {
    if {![regexp "^spare_${spare_group}_flop\\d+\$" [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$old_leaf eq ""} {
        set old_leaf $net
    } elseif {$net ne $old_leaf} {
        error "the $spare_group spares are on more than one clock net"
    }
    lappend spares $inst
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
if {[llength $spares] != 4} {
    error "[llength $spares] $spare_group spare flops, expected 4"
}
set leaf_driver ""
foreach iterm [$old_leaf getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
    }
}
if {$leaf_driver eq "" || [output_net $gate GCLK] ne [[$leaf_driver findITerm A] getNet]} {
    error "[$old_leaf getName] is not a leaf of $write_gate"
}

set x 0
set y 0
foreach inst $spares {
    set box [$inst getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
}
set centre [list [expr {$x / 4}] [expr {$y / 4}]]

# the nets that a clock gate drives, through its buffers, down to the leaves
proc leaf_nets {net} {
    set leaves {}
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend leaves {*}[leaf_nets [output_net $inst Y]]
            set buffered 1
        }
    }
    if {!$buffered} {
        lappend leaves $net
    }
    return $leaves
}

proc distance_to {net point} {
    lassign $point cx cy
    set best ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xCenter] - $cx) + abs([$box yCenter] - $cy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

switch $point {
    gate_input {
        set new_clock [[$gate findITerm CLK] getNet]
    }
    drain_leaf {
        set drain_gate [find_inst $drain_gate_name$gate_cell]
        set new_clock ""
        foreach net [leaf_nets [output_net $drain_gate GCLK]] {
            set distance [distance_to $net $centre]
            if {$new_clock eq "" || $distance < $nearest} {
                set new_clock $net
                set nearest $distance
            }
        }
    }
    default {
        error "unknown clock point $point"
    }
}
puts [format "clock point %s: %s, spares centred at (%.2f %.2f)" $point [$new_clock getName] \
    {*}[lmap value $centre {expr {$value / 1000.0}}]]

# every pin change is logged with its shapes for the routing step
set changes {}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::changes [list remove [$old getName] [$inst getName] $pin [pin_shapes $iterm]]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::changes [list add [$net getName] [$inst getName] $pin [pin_shapes $iterm]]
}

foreach inst $spares {
    move_pin $inst CLK $new_clock
}

# The scan connection out of the group can pass the group's spare buffers
# and inverters, as delay for hold on the flop behind the write gate.

set inversions 0
foreach name $scan_delay {
    if {![string match INV* [[[find_inst spare_${spare_group}_$name] getMaster] getName]]} continue
    incr inversions
}
if {$inversions % 2} {
    error "the scan delay $scan_delay inverts"
}
if {[llength $scan_delay]} {
    set successor ""
    foreach iterm [[[[lindex $spares end] findITerm QN] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set successor $iterm
        }
    }
    # the flow's own hold buffer may sit between the last spare and its successor
    set through [$successor getInst]
    if {[regexp {^(BUF|HB)} [[$through getMaster] getName]]} {
        set loads [lsearch -all -inline -not [[[$through findITerm Y] getNet] getITerms] [$through findITerm Y]]
        if {[llength $loads] != 1} {
            error "[$through getName] drives [llength $loads] pins"
        }
        set successor [lindex $loads 0]
    }
    set successor_name "[[$successor getInst] getName]/[[$successor getMTerm] getName]"
    if {![string match [string map {/ *} $scan_successor_pin] [string map {/ *} $successor_name]]} {
        error "the last spare reaches $successor_name, not $scan_successor_pin"
    }
    set source [$successor getNet]
    set count 0
    foreach name $scan_delay {
        set inst [find_inst spare_${spare_group}_$name]
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
            error "spare $name is in use"
        }
        move_pin $inst A $source
        set source [odb::dbNet_create $block eco_scan_delay_$count]
        incr count
        move_pin $inst Y $source
    }
    move_pin [$successor getInst] [[$successor getMTerm] getName] $source
    puts "scan delay: $successor_name through [join $scan_delay {, }]"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name was added, moved or changed"
    }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
    error "the cell count changed"
}

write_def $work/change.def

set out [open $work/changes.tsv w]
puts $out "action\tnet\tinstance\tpin\tshapes"
foreach change $changes {
    puts $out [join $change \t]
}
close $out

set out [open $work/clock_point.tsv w]
puts $out "point\told_clock\tnew_clock"
puts $out [join [list $point [$old_leaf getName] [$new_clock getName]] \t]
close $out
puts "moved [llength $spares] clock pins from [$old_leaf getName] to [$new_clock getName]"

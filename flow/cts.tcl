source [file join [file dirname [info script]] corners.tcl]

load_corners $build/3_place.def
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "no driver on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the clock gate of a macro, through any buffers of the tree
proc macro_gate {macro} {
    set driver [driver_of [$macro findITerm clk]]
    while {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set driver [driver_of [$driver findITerm A]]
    }
    return $driver
}

# Each macro's gate stands beside the macro's clock pin, outside the halo,
# so that the gated net is a short stub. Placement left some gates next to
# the neighbouring lane's macro.
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set gate [macro_gate $macro]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "the clock of [$macro getName] comes from [$gate getName], not from a clock gate"
    }
    set pin [[$macro findITerm clk] getBBox]
    set box [$macro getBBox]
    set offset [expr {round(($macro_halo + $macro_gate_offset) * $dbu)}]
    if {[$pin xCenter] > [$box xCenter]} {
        set x [expr {[$box xMax] + $offset}]
    } else {
        set x [expr {[$box xMin] - $offset - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $x [expr {[$pin yCenter] - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
}
detailed_placement

# trees for both clocks, bounded in skew
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$clock_tree_options
connect_supplies

# A clock whose mean arrival must meet the top level's gets the settings'
# buffers after its root buffer, each driving the next.
foreach {clock cells} $clock_root_delay {
    set port_net [[$block findBTerm $clock] getNet]
    set root [[lindex [$port_net getITerms] 0] getInst]
    set root_net [[$root findITerm Y] getNet]
    foreach cell $cells {
        set delay [insert_buffer -net [$root_net getName] -buffer_cell $cell -buffer_name ${clock}_delay -net_name ${clock}_delay]
        set_dont_touch $delay
    }
}
connect_supplies

# every macro keeps a gate of its own
set gates {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set gate [macro_gate $macro]
    if {![string match ICG* [[$gate getMaster] getName]] || [dict exists $gates [$gate getName]]} {
        error "[$macro getName] has no clock gate of its own"
    }
    dict set gates [$gate getName] [$macro getName]
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_corner_timing "clock tree"

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_electrical
connect_supplies
detailed_placement
check_placement

check_constraints
check_supplies
check_vt_share
estimate_parasitics -placement
report_corner_timing "clock tree repair"
write_stage 4_cts

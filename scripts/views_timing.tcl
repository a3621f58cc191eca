set kind $::env(VIEW_TIMING)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_CHECK_DIR)

set port_groups {
    {weights and scales} {wgt_* scl_*}
    activations {act_*}
    {partial sums} {psum_*}
    {reduction ring} {ring_in* ring_out*}
    {register ring} {cfg_in_* cfg_out_*}
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_sdc $folder/common.sdc

# flat run: the macro's derate, parasitics and the mean clock arrivals
if {$kind eq "flat"} {
    read_sdc $folder/cell_derates.sdc
    read_spef $::env(VIEW_SPEF)

    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set arrivals [open $folder/arrival_$corner.tcl w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        puts $arrivals [list set ::mean_arrival($name) [mean_clock_arrival $name]]
    }
    close $arrivals
}

# port budgets, the same in both runs
source $folder/arrival_$corner.tcl
read_sdc $folder/port_delays.sdc

set result [open $folder/${kind}_$corner.txt w]

# ports and directions of the model's cell
if {$kind eq "model"} {
    set cell [get_lib_cells */$::env(VIEW_DESIGN)]
    puts $result [list library [get_name [$cell liberty_library]]]
    foreach pin [get_lib_pins -of_objects $cell] {
        puts $result [list pin [get_name $pin] [get_property $pin direction]]
    }
}

# worst slack of each port group
foreach {group patterns} $port_groups {
    set ports [get_ports $patterns]
    foreach {check property} {setup slack_max hold slack_min} {
        set worst none
        foreach port $ports {
            set slack [get_property $port $property]
            if {$slack ne "" && abs($slack) < 1e6 && ($worst eq "none" || $slack < $worst)} {
                set worst $slack
            }
        }
        puts $result [list slack $group $check $worst [llength $ports]]
    }
}
close $result

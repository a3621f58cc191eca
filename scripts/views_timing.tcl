set kind $::env(VIEW_TIMING)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_CHECK_DIR)

set port_groups {
    {weights and scales} {wgt_* scl_*}
    activations {act_*}
    {partial sums} {psum_*}
    {reduction ring} {ring_in* ring_out*}
    {register ring} {cfg_in_* cfg_out_*}
    {scan chains} {scan_in* scan_out*}
    {test controls} {scan_en test_mode}
    resets {core_rst_n cfg_rst_n}
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_sdc $folder/common.sdc

# flat run: constraints inside the block, parasitics and the mean clock arrivals
if {$kind eq "flat"} {
    read_sdc $folder/flat_only.sdc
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

# each port's setup and hold slack, and its logic value where the mode holds it
foreach {group patterns} $port_groups {
    set ports [get_ports $patterns]
    puts $result [list group $group [llength $ports]]
    foreach port $ports {
        set name [get_name $port]
        with_output_to_variable constant { report_constant $port }
        if {![regexp {^\S+ ([01X])} [string trim $constant] -> value]} {
            error "unparsed report_constant of $name: $constant"
        }
        set slacks {}
        foreach property {slack_max slack_min} {
            set slack [get_property $port $property]
            if {$slack eq "" || abs($slack) >= 1e6} {
                set slack none
            }
            lappend slacks $slack
        }
        puts $result [list port $group $name $value {*}$slacks]
    }
}
close $result

source [file join [file dirname [info script]] common.tcl]

# slow and fast corners, each with the macro's single view
proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach lib $::env(LAYOUT_LIBS) {
        read_liberty -corner SS $lib
    }
    foreach lib $::env(LAYOUT_FAST_LIBS) {
        read_liberty -corner FF $lib
    }
    set_dont_use $::dont_use_cells
    if {[llength $::freed_cells]} {
        unset_dont_use $::freed_cells
    }
}

proc load_corners {def} {
    read_physical
    read_corner_libraries
    read_def $def
    keep_port_buffers
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_corner_timing {name} {
    puts "timing after $name"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner $::corners {
        puts "corner $corner"
        report_checks -path_delay max -scenes $corner -group_path_count 3 -format end -digits 1
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 1
    }
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
    report_clock_latency -digits 1
}

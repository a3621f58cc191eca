# Setup slack by path class at the slow corner, for the speed grade's trial
# and closing records: every endpoint's worst path is put into the first
# class that takes it.
# environment: CLASS_DEF, CLASS_SPEF (optional: else placement estimates),
# CLASS_PROPAGATED (1 once the tree is built), CLASS_OUT (tsv)

source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built [expr {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)}]
load_stage $::env(CLASS_DEF)
read_constraints $::env(FUNC_SDC)
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# classes in order: a pattern on the start point, on the end point, or both
set window_loop {^u_window\.(remaining|level|near|head|tail|below|under_near|under_near_pushed|grant|load|slot_select|rotate_select|word|load_slot|load_cut)_q}
set stall_registers {^(u_lane\[[0-9]+\]\.u_(decode|mac)|u_drain|u_banks|u_activation|u_window|u_control)[^/]*\.(advance|step|read|load|grant|tile_load)_q}
set classes [list \
    crossing {} {} \
    reset_pins {^(core|cfg)_rst_n$} {} \
    streams_in {^(wgt_|scl_)} {} \
    streams_out {} {^(wgt_tready|scl_ready)$} \
    activation_in {^act_} {} \
    activation_out {} {^act_tready$} \
    psum_in {^psum_tready$} {} \
    psum_out {} {^psum_} \
    ring_in {^ring_in} {} \
    ring_out {} {^ring_out} \
    register_ring {^cfg_in_} {^cfg_out_} \
    test_ports {^(scan_|test_mode)} {^scan_out} \
    table_loop {^u_lane\\?\[[0-9]+\\?\]\.u_decode\.u_table\.u_sram$} {} \
    grant_loop {} $window_loop \
    stall {} $stall_registers \
    drain {} {^u_drain\.} \
    other {} {}]

proc point_name {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} inst
    if {[$pin is_top_level_port]} {
        return $name
    }
    return $inst
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach {class start end} $classes {
    set worst($class) ""
    set failing($class) 0
    set endpoints($class) 0
    set example($class) ""
}
set rows {}
foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start_name [point_name $start_pin]
    set end_name [point_name $end_pin]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set chosen other
    foreach {class start end} $classes {
        if {$class eq "crossing"} {
            if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock \
                && ![$start_pin is_top_level_port] && ![$end_pin is_top_level_port]} {
                set chosen crossing
                break
            }
            continue
        }
        if {$class eq "other"} break
        set start_match [expr {$start ne "" && [regexp $start $start_name]}]
        set end_match [expr {$end ne "" && [regexp $end $end_name]}]
        if {$start_match || $end_match} {
            set chosen $class
            break
        }
    }
    incr endpoints($chosen)
    lappend rows [list $chosen [format %.1f $slack] $start_name $end_name]
    if {$slack < 0} {
        incr failing($chosen)
    }
    if {$worst($chosen) eq "" || $slack < $worst($chosen)} {
        set worst($chosen) $slack
        set example($chosen) "$start_name -> $end_name"
    }
}

set out [open $::env(CLASS_OUT) w]
puts $out "class\tworst_ps\tfailing\tendpoints\tworst_path"
puts [format "%-16s %10s %8s %9s  %s" class "worst (ps)" failing endpoints "worst path"]
foreach {class start end} $classes {
    set value [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts $out "$class\t$value\t$failing($class)\t$endpoints($class)\t$example($class)"
    puts [format "%-16s %10s %8d %9d  %s" $class $value $failing($class) $endpoints($class) $example($class)]
}
close $out
set out [open [file rootname $::env(CLASS_OUT)].endpoints.tsv w]
puts $out "class\tslack_ps\tstart\tend"
foreach row [lsort -real -index 1 $rows] {
    puts $out [join $row \t]
}
close $out
puts "class report: [llength $paths] endpoints"

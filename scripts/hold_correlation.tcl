source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout [setting HOLD_DEF $build/6_final.def]
set sdc [setting HOLD_SDC $::env(FUNC_SDC)]
set session_corners [setting HOLD_CORNERS $corners]
set hold_corner [setting HOLD_CORNER FF]
set parasitics [setting HOLD_SPEF extract]
set parasitics_first [setting HOLD_SPEF_FIRST 0]
set references [setting HOLD_REFERENCE {}]
set fast_libs [setting HOLD_FAST_LIBS $::env(LAYOUT_FAST_LIBS)]
set slow_libs [setting HOLD_SLOW_LIBS $::env(LAYOUT_LIBS)]
set variation [setting HOLD_OCV 0]
set ends_pattern [setting HOLD_PORTS {ring_in[*]}]
set detail_ports [setting HOLD_DETAIL {ring_in[3]}]
set output [setting HOLD_OUT $build/reports/hold_correlation.tsv]
if {$hold_corner ni $session_corners} {
    error "hold corner $hold_corner is not among the session's corners $session_corners"
}

# session
read_physical
define_corners {*}$session_corners
foreach corner $session_corners {
    set libs [expr {$corner eq "SS" ? $slow_libs : $fast_libs}]
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_def $layout
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

proc load_parasitics {} {
    if {$::parasitics eq "extract"} {
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
        return
    }
    foreach corner $::session_corners {
        set file [format $::parasitics $corner]
        if {![file readable $file]} {
            error "no parasitics for $corner: $file"
        }
        read_spef -corner $corner $file
    }
}

if {$parasitics_first} {
    load_parasitics
}

# The reference pins of the input delays are logged as the arrival procedure picks
# them, or replaced by the pins given, through a copy of the constraints
# that sources this hook right after the arrival procedures.
set copy [file join [file dirname $output] [file rootname [file tail $output]].sdc]
set hook [file join [file dirname $output] [file rootname [file tail $output]]_reference.tcl]
set stream [open $sdc]
set text [read $stream]
close $stream
set arrival_line {source /opt/signoff/sdc.tcl}
if {[string first $arrival_line $text] < 0} {
    error "$sdc does not source the arrival procedures"
}
set stream [open $copy w]
puts -nonewline $stream [string map [list $arrival_line "$arrival_line\nsource $hook"] $text]
close $stream
set stream [open $hook w]
puts $stream {
rename at_mean_arrival ::sdc_at_mean_arrival
proc at_mean_arrival {clock} {
    if {[dict exists $::references $clock]} {
        set words [list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]]
    } else {
        set words [::sdc_at_mean_arrival $clock]
    }
    set pin [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "none"}]
    lappend ::chosen $clock $pin
    return $words
}
}
close $stream
set chosen {}
set ::clock_tree_built 1
read_constraints $copy
if {[llength $chosen] != 4} {
    error "expected a reference pick for core_clk and cfg_clk, got: $chosen"
}
if {$variation} {
    set_operating_conditions -analysis_type on_chip_variation
}
if {!$parasitics_first} {
    load_parasitics
}

# one line a port: end, slack and the parts of the check
set stream [open $output w]
puts $stream [join {kind port end slack arrival required clock_at_end port_slew} \t]
foreach {clock pin} $chosen {
    set vertex [get_pins $pin]
    puts $stream [join [list reference $clock $pin [format %.3f [get_property $vertex arrival_min_rise]]] \t]
}
set ports [get_ports $ends_pattern]
if {![llength $ports]} {
    error "no port matches $ends_pattern"
}
set missing 0
foreach port $ports {
    set name [get_full_name $port]
    set paths [find_timing_paths -from $port -path_delay min -scenes $hold_corner -group_path_count 1]
    if {![llength $paths]} {
        puts "no hold path from $name"
        incr missing
        continue
    }
    set path [lindex $paths 0]
    set end [get_property $path endpoint]
    set capture [get_pins -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
    puts $stream [join [list end $name [get_full_name $end] \
        [format %.3f [get_property $path slack]] \
        [format %.3f [get_property $path arrival]] \
        [format %.3f [get_property $path required]] \
        [format %.3f [get_property $capture arrival_min_rise]] \
        [format %.3f [get_property $port slew_min_rise]]] \t]
}

# every other end under the limit, for the floor over the whole block
set limit [setting HOLD_ALL_BELOW {}]
if {$limit ne ""} {
    foreach path [find_timing_paths -path_delay min -scenes $hold_corner -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 1] {
        puts $stream [join [list any [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]] \t]
    }
}
close $stream
if {$missing} {
    error "$missing ports have no hold path"
}

foreach port $detail_ports {
    report_checks -from [get_ports $port] -path_delay min -scenes $hold_corner -format full_clock_expanded \
        -fields {slew capacitance input_pin} -digits 3
}
report_checks -through [get_ports $ends_pattern] -path_delay min -scenes $hold_corner -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 3
puts "reference pins: $chosen"

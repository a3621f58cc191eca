# hand-off views of the final layout at one corner and in one mode. A session
# with both corners loaded would give the fast model the slow clock-to-output.
source [file join [file dirname [info script]] common.tcl]

# The copied groups name table templates of the source file, so each must
# be defined alike in the target.
proc splice_pin_groups {target source pins} {
    set channel [open $target]
    set target_lines [split [read $channel] \n]
    close $channel
    set channel [open $source]
    set source_lines [split [read $channel] \n]
    close $channel

    foreach pin $pins {
        lassign [liberty_group $target_lines "pin(\"$pin\")"] first last
        lassign [liberty_group $source_lines "pin(\"$pin\")"] source_first source_last
        set group [lrange $source_lines $source_first $source_last]
        foreach template [lsort -unique [regexp -all -inline {template_\d+} [join $group \n]]] {
            set header "lu_table_template($template)"
            set own [lrange $target_lines {*}[liberty_group $target_lines $header]]
            set other [lrange $source_lines {*}[liberty_group $source_lines $header]]
            if {$own ne $other} {
                error "$template of $pin differs between $source and $target"
            }
        }
        set target_lines [lreplace $target_lines $first $last {*}$group]
    }

    set channel [open $target w]
    puts -nonewline $channel [join $target_lines \n]
    close $channel
}

# first and last line of the one group that opens with the header
proc liberty_group {lines header} {
    set first [lsearch -all -exact [lmap line $lines { string trim $line }] "$header \{"]
    if {[llength $first] != 1} {
        error "[llength $first] groups $header in the model"
    }
    set depth 0
    for {set index $first} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            return [list $first $index]
        }
    }
    error "group $header is not closed"
}

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views

read_physical
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $build/6_final.def
source $platform/setRC.tcl

# The model's arcs must not include the driving cell that the constraints
# put on every input, clocks too, so the views read a copy without it. Both
# corners write the same copy, so each writes its own and renames it into
# place, which a parallel make cannot catch half written.
set source [open $::env([string toupper $mode]_SDC)]
set text [read $source]
close $source
if {$mode eq "func"} {
    set model_name ${design}_$corner
    set model_sdc $views/${design}_model.sdc
} else {
    set model_name ${design}_${mode}_$corner
    set model_sdc $views/${design}_${mode}_model.sdc
}
set session_sdc $model_sdc.$corner
set target [open $session_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $target
set ::clock_tree_built 1
read_constraints $session_sdc
file rename -force $session_sdc $model_sdc

# The functional session extracts the corner's parasitics, and the other
# modes read them from the views, so every model of a corner has the same.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
}
read_spef $views/${design}_$corner.spef
set model $views/$model_name.lib
write_timing_model -library_name $model_name $model.part

# The functional constraints bound each reset pin by a maximum delay that
# ignores clock latency. The model writer takes no exception into its arcs,
# so a reset pin's setup arc is less the latency of the flop it ends at and
# reads that much optimistic under the bound. A second model is written with
# those flops' clock pins at zero latency, and only its reset pin groups
# replace the first model's, because the clock pins' insertion delay arcs
# change with it.
if {$mode eq "func"} {
    set reset_latency {}
    foreach port {core_rst_n cfg_rst_n} {
        set unclocked {}
        set registers {}
        set ends [find_timing_paths -from [get_ports $port] -path_delay max \
            -group_path_count 10000 -endpoint_path_count 1]
        foreach end $ends {
            set slack [get_property $end slack]
            set clock_pin [get_property $end endpoint_clock_pin]
            if {$clock_pin eq ""} {
                if {$unclocked eq "" || $slack < $unclocked} {
                    set unclocked $slack
                }
            } else {
                lappend registers [get_full_name $clock_pin] $slack
            }
        }
        if {![llength $registers]} {
            error "$port reaches no register under its bound"
        }

        # The bound also ends at test_mode bypass gates, which have no clock
        # and so no arc. Where a gate is later than a flop, the flop's
        # latency is set negative by the difference, so that its arc covers
        # the gate.
        foreach {clock_pin slack} $registers {
            set latency 0.0
            if {$unclocked ne "" && $unclocked < $slack} {
                set latency [expr {$unclocked - $slack}]
            }
            if {![dict exists $reset_latency $clock_pin] || $latency < [dict get $reset_latency $clock_pin]} {
                dict set reset_latency $clock_pin $latency
            }
            puts [format "reset bound: %s to %s, latency %.2f ps" $port $clock_pin $latency]
        }
    }
    dict for {clock_pin latency} $reset_latency {
        set_clock_latency $latency [get_pins $clock_pin]
    }
    write_timing_model -library_name $model_name $model.reset
    splice_pin_groups $model.part $model.reset {core_rst_n cfg_rst_n}
    file delete $model.reset
}
file rename -force $model.part $model

# corner-free views, written once
if {$mode eq "func" && $corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/6_final.v $views/$design.v
}

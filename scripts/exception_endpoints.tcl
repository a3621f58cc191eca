source [file join [file dirname [info script]] .. flow common.tcl]

lassign $argv def mode
if {$def eq "" && [info exists ::env(EXCEPTION_DEF)]} {
    set def $::env(EXCEPTION_DEF)
}
if {$mode eq "" && [info exists ::env(EXCEPTION_MODE)]} {
    set mode $::env(EXCEPTION_MODE)
}
if {$def eq "" || $mode eq ""} {
    error "give the layout and the mode, as EXCEPTION_DEF and EXCEPTION_MODE or as arguments"
}
set variable [string toupper $mode]_SDC
if {![info exists ::env($variable)]} {
    error "no constraints for mode $mode: $variable is not set"
}
set sdc $::env($variable)
foreach file [list $def $sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

read_physical
read_libraries
read_def $def
read_constraints $sdc

# exceptions and their reasons
set exception_commands {set_max_delay set_false_path set_min_delay set_multicycle_path}
set exceptions {}

proc record_exception {command line reason args} {
    set points {}
    set analysis max
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -from - -through - -to {
                incr i
                if {![llength [lindex $args $i]]} {
                    error "$line: $command $word names nothing"
                }
                lappend points $word [lindex $args $i]
            }
            -ignore_clock_latency {}
            -hold {
                set analysis min
            }
            default {
                if {$command ne "set_max_delay" || ![string is double -strict $word]} {
                    error "$line: $command $word is not handled"
                }
            }
        }
    }
    if {$command eq "set_false_path" && $analysis ne "min"} {
        error "$line: only hold false paths are handled"
    }
    if {![llength $points]} {
        error "$line: $command names no path"
    }
    if {![llength $reason]} {
        error "$line: $command has no written reason"
    }
    lappend ::exceptions [dict create command $command line $line reason $reason \
        analysis $analysis points $points]
}

set handle [open $sdc]
set number 0
set text ""
set reason {}
while {[gets $handle part] >= 0} {
    incr number
    if {$text eq ""} {
        set first $number
    }
    append text $part \n
    if {![info complete $text] || [string match {*\\} $part]} continue
    set text [string trim $text]
    if {$text eq ""} {
        set reason {}
    } elseif {[string index $text 0] eq "#"} {
        lappend reason [string trim [string range $text 1 end]]
    } else {
        regexp {^\S+} $text command
        set line "[file tail $sdc]:$first"
        if {$command in $exception_commands} {
            if {$command in {set_min_delay set_multicycle_path}} {
                error "$line: $command is not handled"
            }
            uplevel #0 [list record_exception $command $line $reason] [string range $text [string length $command] end]
            set reason {}
        } elseif {[regexp "\\m([join $exception_commands |])\\M" $text]} {
            error "$line: an exception inside $command cannot be read"
        }
    }
    set text ""
}
close $handle
if {$text ne ""} {
    error "[file tail $sdc]:$first: the command is not complete"
}
if {![llength $exceptions]} {
    error "no timing exception in $sdc"
}

# A hold false path hides its paths from every report, so each is replaced
# by a zero minimum delay on the same points. That keeps its paths in the
# hold analysis, also those that end on a pin without fanout.
foreach exception $exceptions {
    if {[dict get $exception command] eq "set_false_path"} {
        unset_path_exceptions -hold {*}[dict get $exception points]
        set_min_delay 0 {*}[dict get $exception points]
    }
}

# endpoints of each exception
set path_limit 1000000
set total 0
puts "mode $mode, layout $def"
foreach exception $exceptions {
    set ends [find_timing_paths -path_delay [dict get $exception analysis] {*}[dict get $exception points] \
        -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
        error "[dict get $exception line]: more than $path_limit paths"
    }
    set starts {}
    foreach end $ends {
        dict set starts [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]
    }
    set count [dict size $starts]
    if {!$count} {
        error "[dict get $exception line]: [dict get $exception command] covers no endpoint"
    }
    incr total $count
    puts ""
    puts "[dict get $exception line] [dict get $exception command]: $count endpoints"
    foreach comment [dict get $exception reason] {
        puts "# $comment"
    }
    foreach pin [lsort -dictionary [dict keys $starts]] {
        puts "    $pin (from [dict get $starts $pin])"
    }
}
puts ""
puts "excepted endpoints: $total over [llength $exceptions] exceptions"

lassign $argv design views final_def folder
if {$folder eq ""} {
    puts stderr "usage: tclsh check_views.tcl DESIGN VIEWS_DIR FINAL_DEF OUT_DIR"
    exit 2
}
set here [file dirname [file normalize [info script]]]

set failures 0
proc report {status item detail} {
    puts [format "%-4s %-18s %s" $status $item $detail]
    if {$status ne "ok"} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "views check: FAIL ($::failures failed)"
        exit 1
    }
    puts "views check: PASS"
    exit 0
}

# view files, and the constraints of each mode that the views resolve
set modes {func shift}
set files [dict create \
    lef $views/$design.lef \
    netlist $views/$design.v \
    final_def $final_def]
# Each mode has its own models, because the model writer keeps only the
# constraints of its session. The functional ones keep their release names.
proc model_name {mode corner} {
    expr {$mode eq "func" ? "${::design}_$corner" : "${::design}_${mode}_$corner"}
}

foreach corner {SS FF} {
    dict set files spef_$corner $views/${design}_$corner.spef
}
foreach mode $modes {
    foreach corner {SS FF} {
        dict set files lib_${mode}_$corner $views/[model_name $mode $corner].lib
    }
    dict set files sdc_$mode $views/${design}_$mode.sdc
    set variable [string toupper $mode]_SDC
    if {[info exists ::env($variable)]} {
        dict set files source_$mode $::env($variable)
    } else {
        report FAIL "file source_$mode" "$variable is not set"
    }
}
dict for {name path} $files {
    if {![file readable $path]} {
        report FAIL "file $name" "$path is missing"
    }
}
if {$failures} {
    finish
}
file mkdir $folder

# pin sides of the floorplan settings, which read the flow's environment
foreach name {DESIGN BUILD PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        set ::env($name) {}
    }
}
set settings [interp create]
$settings eval [list source [file join $here .. flow settings.tcl]]
set pin_sides [$settings eval {set pin_sides}]
interp delete $settings

# abstract
proc to_dbu {value} {
    expr {round($value * $::lef_dbu)}
}

proc read_abstract {path} {
    set ::lef_dbu 1000
    set macros {}
    set state top
    set number 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
        if {![llength $words]} {
            continue
        }
        set head [lindex $words 0]
        set known 1
        switch -- $state,$head {
            top,VERSION - top,BUSBITCHARS - top,DIVIDERCHAR {}
            top,UNITS { set state units }
            units,DATABASE { set ::lef_dbu [lindex $words 2] }
            units,END { set state top }
            top,MACRO {
                set macro [lindex $words 1]
                lappend macros $macro
                set pins {}
                set state macro
            }
            top,END { if {[lindex $words 1] ne "LIBRARY"} { set known 0 } }
            macro,FOREIGN - macro,CLASS - macro,SYMMETRY - macro,SITE {}
            macro,ORIGIN { if {[to_dbu [lindex $words 1]] || [to_dbu [lindex $words 2]]} { set known 0 } }
            macro,SIZE { set size [list [to_dbu [lindex $words 1]] [to_dbu [lindex $words 3]]] }
            macro,PIN {
                set pin [lindex $words 1]
                dict set pins $pin {direction {} use SIGNAL shapes {}}
                set state pin
            }
            macro,OBS { set state obs }
            macro,END { set state top }
            pin,DIRECTION { dict set pins $pin direction [string tolower [lindex $words 1]] }
            pin,USE { dict set pins $pin use [lindex $words 1] }
            pin,SHAPE {}
            pin,PORT { set state port }
            pin,END { set state macro }
            port,LAYER { set layer [lindex $words 1] }
            port,RECT {
                set box [lmap value [lrange $words 1 4] { to_dbu $value }]
                dict with pins $pin { lappend shapes [list $layer {*}$box] }
            }
            port,END { set state pin }
            obs,LAYER - obs,RECT {}
            obs,END { set state macro }
            default {
                set known [string match ANTENNA* $head]
            }
        }
        if {!$known} {
            close $channel
            error "unparsed line $number of $path: $line"
        }
    }
    close $channel
    if {[llength $macros] != 1 || $state ne "top"} {
        error "$path holds [llength $macros] macros or ends inside one"
    }
    list $macro $size $pins
}

lassign [read_abstract [dict get $files lef]] macro size lef_pins
lassign $size width height
if {$macro ne $design} {
    report FAIL "lef macro" "$macro, not $design"
}

# die of the final layout
set channel [open $final_def]
set die {}
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} {
        set die [list [expr {round(($x2 - $x1) * $::lef_dbu / double($def_dbu))}] \
            [expr {round(($y2 - $y1) * $::lef_dbu / double($def_dbu))}]]
        break
    }
    if {[string match COMPONENTS* $line]} {
        break
    }
}
close $channel
if {![llength $die]} {
    error "no rectangular DIEAREA in $final_def"
}
proc microns {dbu} {
    format %.3f [expr {$dbu / double($::lef_dbu)}]
}
set size_text "[microns $width] x [microns $height] um"
set die_text "[microns [lindex $die 0]] x [microns [lindex $die 1]] um"
if {$size eq $die} {
    report ok "lef size" "$size_text, the final die"
} else {
    report FAIL "lef size" "$size_text, the final die is $die_text"
}

# pins on their edges
set signal_pins [dict filter $lef_pins script {name pin} { expr {[dict get $pin use] ni {POWER GROUND}} }]
set off_edge 0
dict for {name pin} $signal_pins {
    set side {}
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        report FAIL "pin side" "$name has no side in the floorplan settings"
        incr off_edge
        continue
    }
    set shapes [dict get $pin shapes]
    if {![llength $shapes]} {
        report FAIL "pin side" "$name has no shape"
        incr off_edge
        continue
    }
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set on [switch $side {
            west { expr {$x1 == 0} }
            east { expr {$x2 == $width} }
            south { expr {$y1 == 0} }
            north { expr {$y2 == $height} }
        }]
        if {!$on} {
            report FAIL "pin side" "$name is off the $side edge: $layer [lmap value [lrange $shape 1 4] { microns $value }]"
            incr off_edge
            break
        }
    }
}
if {!$off_edge} {
    report ok "pin sides" "[dict size $signal_pins] pins, each on its edge"
}

# each ring's west pin against its east pin: same y, layer and width
proc crossing {pin} {
    lsort [lmap shape [dict get $pin shapes] {
        lassign $shape layer x1 y1 x2 y2
        list $layer [microns $y1] [microns [expr {$y2 - $y1}]]
    }]
}

foreach {label pattern} {{reduction ring} ring_in* {register ring} cfg_in_*} {
    set pairs 0
    set bad 0
    foreach name [lsort -dictionary [dict keys $signal_pins $pattern]] {
        set partner [regsub {_in} $name _out]
        incr pairs
        if {![dict exists $signal_pins $partner]} {
            report FAIL "pin pair" "$name has no $partner"
            incr bad
            continue
        }
        set west [crossing [dict get $signal_pins $name]]
        set east [crossing [dict get $signal_pins $partner]]
        if {$west ne $east} {
            report FAIL "pin pair" "$name at {layer y width} $west, $partner at $east"
            incr bad
        }
    }
    if {!$pairs} {
        report FAIL "pin pairs" "no $pattern pins in the abstract"
    } elseif {!$bad} {
        report ok "pin pairs" "$label: $pairs pairs at equal y, layer and width"
    }
}

# ports of the netlist
proc read_ports {path design} {
    set channel [open $path]
    set names {}
    set ports {}
    set state start
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {$state eq "start"} {
            if {[regexp "^module $design \\((.*)" $line -> rest]} {
                set state list
                set line $rest
            } else {
                continue
            }
        }
        if {$state eq "list"} {
            lappend names {*}[regexp -all -inline {[^\s,();]+} $line]
            if {[string match {*);} $line]} {
                set state declarations
            }
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set ports $name [list $direction {}]
            } else {
                dict set ports $name [list $direction [list $msb $lsb]]
            }
            continue
        }
        break
    }
    close $channel
    if {$state ne "declarations" || [lsort $names] ne [lsort [dict keys $ports]]} {
        error "the port list of $design in $path does not match its declarations"
    }
    return $ports
}

set buses [read_ports [dict get $files netlist] $design]
set net_ports {}
dict for {name entry} $buses {
    lassign $entry direction range
    if {![llength $range]} {
        dict set net_ports $name $direction
        continue
    }
    lassign $range msb lsb
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set net_ports "$name\[$bit\]" $direction
    }
}

proc compare_ports {view ports} {
    set bad 0
    dict for {name direction} $::net_ports {
        if {![dict exists $ports $name]} {
            report FAIL "ports $view" "$name is missing"
            incr bad
        } elseif {[dict get $ports $name] ne $direction} {
            report FAIL "ports $view" "$name is [dict get $ports $name], the netlist's $direction"
            incr bad
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $::net_ports $name]} {
            report FAIL "ports $view" "$name is not a port of the netlist"
            incr bad
        }
    }
    if {!$bad} {
        report ok "ports $view" "[dict size $::net_ports] ports of the netlist, same directions"
    }
}

compare_ports lef [dict map {name pin} $signal_pins { dict get $pin direction }]

# one-instance wrapper of the model's cell
set wrapper [open $folder/wrapper.v w]
puts $wrapper "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
    lassign $entry direction range
    if {[llength $range]} {
        puts $wrapper "  $direction \[[join $range :]\] $name;"
    } else {
        puts $wrapper "  $direction $name;"
    }
}
puts $wrapper "  $design u_$design ([join [lmap name [dict keys $buses] { string cat .$name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Clocks and case values of a constraints file. Every other command is
# ignored, so the mode's own file reads without the timer or its helper.
proc mode_settings {path} {
    set reader [interp create -safe]
    $reader eval {
        set settings {clocks {} cases {}}
        proc unknown {args} {}
        proc get_ports {args} {
            concat {*}[lsearch -all -inline -not -glob $args -*]
        }
        proc create_clock {args} {
            set sources {}
            set words $args
            while {[llength $words]} {
                set words [lassign $words word]
                switch -- $word {
                    -name - -period - -waveform { set words [lassign $words option($word)] }
                    -add {}
                    default { lappend sources {*}$word }
                }
            }
            if {![info exists option(-name)]} {
                set option(-name) [lindex $sources 0]
            }
            if {![info exists option(-period)] || ![string is double -strict $option(-period)]} {
                error "no period in create_clock $args"
            }
            dict set ::settings clocks $option(-name) [list [expr {double($option(-period))}] [lsort $sources]]
        }
        proc set_case_analysis {value objects} {
            foreach port $objects {
                dict set ::settings cases $port $value
            }
        }
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set failed [catch {$reader eval $text} message]
    set settings [$reader eval {set settings}]
    interp delete $reader
    if {$failed} {
        error "$path: $message"
    }
    return $settings
}

# each mode's clocks and case values in the view against the mode's own constraints
proc compare_settings {mode} {
    if {[catch {
        set view [mode_settings [dict get $::files sdc_$mode]]
        set source [mode_settings [dict get $::files source_$mode]]
    } message]} {
        report FAIL "clocks $mode" $message
        return
    }

    dict for {name clock} [dict get $source clocks] {
        dict lappend ::clock_ports $mode {*}[lindex $clock 1]
    }

    set bad 0
    set source_clocks [dict get $source clocks]
    set view_clocks [dict get $view clocks]
    if {![dict size $source_clocks]} {
        report FAIL "clocks $mode" "no clock in [dict get $::files source_$mode]"
        incr bad
    }
    foreach name [lsort -unique [concat [dict keys $source_clocks] [dict keys $view_clocks]]] {
        if {![dict exists $view_clocks $name]} {
            report FAIL "clocks $mode" "$name is missing from the view"
            incr bad
            continue
        }
        if {![dict exists $source_clocks $name]} {
            report FAIL "clocks $mode" "$name is not a clock of the mode"
            incr bad
            continue
        }
        lassign [dict get $view_clocks $name] period ports
        lassign [dict get $source_clocks $name] mode_period mode_ports
        if {abs($period - $mode_period) > 0.001 || $ports ne $mode_ports} {
            report FAIL "clocks $mode" [format "%s: %g ps at %s in the view, %g ps at %s in the mode" \
                $name $period $ports $mode_period $mode_ports]
            incr bad
        }
    }
    if {!$bad} {
        report ok "clocks $mode" [join [lmap {name clock} $view_clocks { format "%s %g ps" $name [lindex $clock 0] }] {, }]
    }

    set bad 0
    set source_cases [dict get $source cases]
    set view_cases [dict get $view cases]
    foreach port [lsort -unique [concat [dict keys $source_cases] [dict keys $view_cases]]] {
        set value [expr {[dict exists $view_cases $port] ? [dict get $view_cases $port] : "none"}]
        set mode_value [expr {[dict exists $source_cases $port] ? [dict get $source_cases $port] : "none"}]
        if {$value ne $mode_value} {
            report FAIL "case $mode" "$port: $value in the view, $mode_value in the mode"
            incr bad
        }
    }
    if {!$bad} {
        set text [join [lmap {port value} $view_cases { string cat "$port $value" }] {, }]
        report ok "case $mode" [expr {$text eq "" ? "no case values" : $text}]
    }
}

# The resolved constraints put port budgets at a register near the mean clock
# arrival (-reference_pin), which the model lacks. Both runs therefore count
# each budget from the clock edge at the port, shifted by the mean arrival of
# the flat run at that corner, so they see exactly the same port constraints.
# Driving cells are dropped, because the model was written without them and
# would count the one on the clock port into every arc. The design's derates
# apply to both runs, since the model's clock-to-output arcs are underated as
# any cell's are. A derate on a library cell, or an exception to a pin inside
# the block, stays in the flat run, because the model has no such cell or pin.
proc split_constraints {path folder} {
    set channel [open $path]
    set text [regsub -all {\\\n\s*} [read $channel] { }]
    close $channel
    set common [open $folder/common.sdc w]
    set flat_only [open $folder/flat_only.sdc w]
    set delays [open $folder/port_delays.sdc w]
    set delay_pattern {^(set_(?:in|out)put_delay) (\S+) -clock \[get_clocks \{([^{}]+)\}\] (.*?)(-reference_pin \[get_pins \{[^{}]+\}\] )?(\[get_ports \{[^{}]+\}\])$}
    foreach line [split $text \n] {
        switch -glob -- $line {
            "" - "#*" - "current_design *" {}
            set_driving_cell* {}
            set_input_delay* - set_output_delay* {
                if {![regexp $delay_pattern $line -> command value clock options reference ports]} {
                    error "unparsed port delay in $path: $line"
                }
                if {$reference ne ""} {
                    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
                    set value "\[expr {$value $sign \$::mean_arrival($clock)}\]"
                }
                puts $delays "$command $value -clock \[get_clocks {$clock}\] $options$ports"
            }
            "set_timing_derate *\\\[get_*" - "*\\\[get_pins *" - "*\\\[get_cells *" { puts $flat_only $line }
            default { puts $common $line }
        }
    }
    close $common
    close $flat_only
    close $delays
}

# flat and model timing of each mode at each corner
set tool $::env(PNR_TOOL)
set session_limit 300

proc run_session {kind mode corner libs netlist top spef} {
    set folder $::folder/$mode
    set log $folder/${kind}_$corner.log
    file delete $folder/${kind}_$corner.txt
    set failed [catch {
        exec env VIEW_TIMING=$kind VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_CHECK_DIR=$folder VIEW_LIBS=$libs \
            VIEW_NETLIST=$netlist VIEW_TOP=$top VIEW_SPEF=$spef VIEW_DESIGN=$::design \
            timeout $::session_limit $::tool -no_init -no_splash -exit $::here/views_timing.tcl >& $log
    }]
    if {$failed} {
        report FAIL "timing $kind $mode $corner" "session failed, log $log:"
        exec tail -5 $log >@ stdout
        return {}
    }
    set channel [open $folder/${kind}_$corner.txt]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# ports of each group with their logic value and slacks, by group
proc port_results {lines path} {
    set groups {}
    foreach line $lines {
        switch [lindex $line 0] {
            library - pin {}
            group { dict set groups [lindex $line 1] {} }
            port {
                lassign [lrange $line 1 end] group name value setup hold
                if {[llength $line] != 6 || ![dict exists $groups $group]} {
                    error "unparsed line in $path: $line"
                }
                dict set groups $group $name [dict create value $value setup $setup hold $hold]
            }
            default { error "unparsed line in $path: $line" }
        }
    }
    return $groups
}

set results {}
set clock_ports {}
foreach mode $modes {
    file mkdir $folder/$mode
    compare_settings $mode
    split_constraints [dict get $files sdc_$mode] $folder/$mode

    foreach corner {SS FF} {
        set cell_libs [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)]
        set flat [run_session flat $mode $corner $cell_libs [dict get $files netlist] $design [dict get $files spef_$corner]]
        if {![llength $flat]} {
            continue
        }
        set model [run_session model $mode $corner [list [dict get $files lib_${mode}_$corner]] $folder/wrapper.v ${design}_wrapper {}]
        if {![llength $model]} {
            continue
        }

        # library name and ports of the mode's model
        set expected [model_name $mode $corner]
        set lib_ports {}
        foreach line $model {
            switch [lindex $line 0] {
                library {
                    set library [lindex $line 1]
                    if {$library eq $expected} {
                        report ok "model $mode $corner" "library $library"
                    } else {
                        report FAIL "model $mode $corner" "library $library, not $expected"
                    }
                }
                pin { dict set lib_ports [lindex $line 1] [lindex $line 2] }
            }
        }
        compare_ports "lib $mode $corner" $lib_ports

        dict set results $mode $corner flat [port_results $flat $folder/$mode/flat_$corner.txt]
        dict set results $mode $corner model [port_results $model $folder/$mode/model_$corner.txt]
    }
}

# Worst slack of each port group, flat against model, and every port of the
# group within the tolerance. The top level repeats a model's error in all 64
# copies and adds two of them on a hop between abutting engines, so 2 ps keeps
# that hop within half the hold uncertainty.
set tolerance 2.0

# The shift constraints exempt the reset synchronizers' first flops from hold
# by their pins, which the model writer drops, and the model keeps one hold
# arc for each reset pin and clock. Their hold through the model is
# therefore only required never to exceed the flat one.
set bounded_holds {shift {core_rst_n cfg_rst_n}}

# The functional constraints take the reset pins out of hold, so neither run
# may time a hold check there. Their setup is compared as any port's, since
# the functional models are written to carry the pins' maximum delay.
set untimed_holds {func {core_rst_n cfg_rst_n}}

# every port but the clocks is compared in these modes
set full_modes {func shift}

proc slack_text {slack} {
    expr {$slack eq "none" ? "none" : [format "%.1f ps" $slack]}
}

proc compare_group {item group flat model check bounded untimed} {
    if {![dict size $flat]} {
        report FAIL $item "$group: no port in the flat run"
        return
    }
    set faults {}
    set bounds {}
    set excluded {}
    set over {}
    set constants {}
    set flat_worst none
    set model_worst none
    set largest 0.0
    dict for {name port} $flat {
        set value [dict get $port value]
        set flat_slack [dict get $port $check]
        set model_slack [expr {[dict exists $model $name] ? [dict get $model $name $check] : "none"}]
        if {$value ne "X"} {
            if {$flat_slack ne "none" || $model_slack ne "none"} {
                lappend faults "$name is held at $value but timed, flat [slack_text $flat_slack], model [slack_text $model_slack]"
            } else {
                lappend constants "$name $value"
            }
        } elseif {$name in $untimed} {
            if {$flat_slack ne "none" || $model_slack ne "none"} {
                lappend faults "$name is timed where the constraints exclude it, flat [slack_text $flat_slack], model [slack_text $model_slack]"
            } else {
                lappend excluded $name
            }
        } elseif {$flat_slack eq "none"} {
            lappend faults "$name has no timed path in the flat run"
        } elseif {$model_slack eq "none"} {
            lappend faults "$name flat [slack_text $flat_slack], no timed path through the model"
        } elseif {$name in $bounded} {
            lappend bounds $name $flat_slack $model_slack
        } else {
            set difference [expr {$model_slack - $flat_slack}]
            if {abs($difference) > $::tolerance} {
                lappend over $name
            }
            if {abs($difference) >= $largest} {
                set largest [expr {abs($difference)}]
                set widest [format "%s flat %.1f ps, model %.1f ps, difference %+.1f ps" $name $flat_slack $model_slack $difference]
            }
            if {$flat_worst eq "none" || $flat_slack < $flat_worst} {
                set flat_worst $flat_slack
            }
            if {$model_worst eq "none" || $model_slack < $model_worst} {
                set model_worst $model_slack
            }
        }
    }
    set ports [dict size $flat]

    foreach {name flat_slack model_slack} $bounds {
        set text [format "%s: flat %.1f ps, model %.1f ps" $name $flat_slack $model_slack]
        if {$model_slack > $flat_slack} {
            report FAIL $item [format "%s, optimistic by %.1f ps" $text [expr {$model_slack - $flat_slack}]]
        } else {
            report ok $item [format "%s, pessimistic by %.1f ps" $text [expr {$flat_slack - $model_slack}]]
        }
    }
    if {[llength $excluded]} {
        report ok $item "[join $excluded {, }]: not timed in either run, as the constraints exclude them"
    }
    if {[llength $bounds] / 3 + [llength $excluded] == $ports && ![llength $faults]} {
        return
    }

    if {[llength $faults]} {
        report FAIL $item "$group: [lindex $faults 0], [llength $faults] of $ports ports"
    }
    if {[llength $over]} {
        report FAIL $item "$group: $widest, over $::tolerance ps, [llength $over] of $ports ports"
    }
    if {[llength $faults] || [llength $over]} {
        return
    }

    if {$flat_worst eq "none"} {
        report ok $item "$group: [join $constants {, }] by case analysis, no timed path in either run"
        return
    }
    set text [format "%s: flat %.1f ps, model %.1f ps, difference %+.1f ps" \
        $group $flat_worst $model_worst [expr {$model_worst - $flat_worst}]]
    if {$ports > 1} {
        append text [format ", %d ports within %.1f ps" $ports $largest]
    }
    report ok $item $text
}

dict for {mode corners} $results {
    set bounded {}
    if {[dict exists $bounded_holds $mode]} {
        set bounded [dict get $bounded_holds $mode]
    }
    set untimed {}
    if {[dict exists $untimed_holds $mode]} {
        set untimed [dict get $untimed_holds $mode]
    }
    dict for {corner runs} $corners {
        set compared {}
        dict for {group flat} [dict get $runs flat] {
            set model {}
            if {[dict exists $runs model $group]} {
                set model [dict get $runs model $group]
            }
            foreach check {setup hold} {
                compare_group "$check $mode $corner" $group $flat $model $check \
                    [expr {$check eq "hold" ? $bounded : {}}] [expr {$check eq "hold" ? $untimed : {}}]
            }
            lappend compared {*}[dict keys $flat]
        }

        if {$mode ni $full_modes} {
            continue
        }
        set clocks [expr {[dict exists $clock_ports $mode] ? [dict get $clock_ports $mode] : {}}]
        set left {}
        foreach name [dict keys $net_ports] {
            if {$name ni $compared && $name ni $clocks} {
                lappend left $name
            }
        }
        if {[llength $left]} {
            report FAIL "ports $mode $corner" "[llength $left] ports in no group, first [lindex $left 0]"
        } elseif {![llength $clocks]} {
            report FAIL "ports $mode $corner" "no clock port read from the mode's constraints"
        } else {
            report ok "ports $mode $corner" "[llength $compared] ports compared, all but the clocks [join $clocks {, }]"
        }
    }
}

finish

set here [file dirname [info script]]
source [file join $here .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here shapes.tcl]

load_corners $build/6_final.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the changed nets, from the change's own lists
set changed {}
foreach table {cuts taps} {
    set file [open $build/$table.tsv]
    gets $file
    while {[gets $file line] >= 0} {
        dict set changed [lindex [split $line \t] 0] 1
    }
    close $file
}
foreach net [$block getNets] {
    if {[string match eco_rev_* [$net getName]]} {
        dict set changed [$net getName] 1
    }
}

# taps and the cut nets whose remaining wire reaches a kept layer
set taps {}
set file [open $build/taps.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] net tap_net index layer x1 y1 x2 y2
    if {$tap_net ne $net} {
        dict set taps $net [list $layer $x1 $y1 $x2 $y2]
    }
}
close $file
set stubs {}
set file [open $build/stubs.tsv]
gets $file
while {[gets $file line] >= 0} {
    dict set stubs [lindex [split $line \t] 0] 1
}
close $file

# Wiring by metal alone, on every net. A tap's wire may run over the
# tapped wire, and a cut net keeps its wire on the kept layers as a stub;
# any other open, dead end or joint stops the change.
tee -quiet -file $build/reports/final_wiring.rpt {check_wiring -verbose}
set file [open $build/reports/final_wiring.rpt]
set kinds {}
set faults 0
while {[gets $file line] >= 0} {
    if {![regexp {^(\w+) (\S+) (M\d) \(([-0-9.]+), ([-0-9.]+)\)$} $line - kind net layer x y]} continue
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set expected 0
    if {$kind eq "Overlap" && [dict exists $taps $net]} {
        lassign [dict get $taps $net] tap_layer x1 y1 x2 y2
        set expected [expr {$layer eq $tap_layer && [touches [list $x $y $x $y] \
            [list [expr {$x1 - 200}] [expr {$y1 - 200}] [expr {$x2 + 200}] [expr {$y2 + 200}]]]}]
    } elseif {$kind eq "DeadEnd" && [dict exists $stubs $net]} {
        set expected 1
    }
    dict incr kinds "$kind[expr {$expected ? {} : { (unexpected)}}]"
    if {!$expected} {
        puts "wiring fault: $line"
        incr faults
    }
}
close $file
puts "wiring: [join [lmap {kind count} $kinds {list $count $kind}] {, }]"
if {$faults} {
    error "$faults wiring faults on the changed layout"
}

# design rules around every changed net
set box {}
dict for {name -} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "changed net $name has no wire"
    }
    set bounds [$wire getBBox]
    if {$box eq ""} {
        set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$bounds xMin])}] [expr {min($y1, [$bounds yMin])}] \
            [expr {max($x2, [$bounds xMax])}] [expr {max($y2, [$bounds yMax])}]]
    }
}
set margin [expr {2 * $dbu}]
lassign $box x1 y1 x2 y2
set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
drt::check_drc -output_file $build/reports/final_drc.rpt -box $box
set report [open $build/reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts [format "rule check of (%.2f %.2f) to (%.2f %.2f) um: %d violations" {*}[lmap value $box {expr {$value / double($dbu)}}] $markers]
if {$markers} {
    error "$markers rule violations around the change"
}

write_verilog -remove_cells $physical_cells $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing "final"

# register inputs on the changed nets keep the margins; the spare flops on
# the tie net are not timed
set endpoints {}
dict for {name -} $changed {
    if {$name eq $spare_tie} continue
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] ne "CLK"} {
            dict set endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
        }
    }
}
set worst_setup ""
set worst_hold ""
set timed 0
foreach name [dict keys $endpoints] {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6} {
        error "$name is not timed"
    }
    incr timed
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
puts [format "changed endpoints: %d register inputs, worst setup %.1f ps, worst hold %.1f ps" \
    $timed $worst_setup $worst_hold]
if {!$timed} {
    error "no changed endpoint is timed"
}
if {$worst_setup < $eco_setup_margin || $worst_hold < $eco_hold_margin} {
    error "changed endpoints under the margins of $eco_setup_margin ps setup and $eco_hold_margin ps hold"
}

set here [file dirname [info script]]
source [file join $here .. .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here .. .. release_1_2 shapes.tcl]

load_corners $work/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the changed nets and their taps, from the change's own lists
set changed {}
set taps {}
set file [open $work/changes.tsv]
gets $file
while {[gets $file line] >= 0} {
    dict set changed [lindex [split $line \t] 1] 1
}
close $file
set file [open $work/taps.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] net tap_net index layer x1 y1 x2 y2
    if {$tap_net ne $net} {
        dict set taps $net [list $layer $x1 $y1 $x2 $y2]
    }
}
close $file
puts "changed nets: [join [dict keys $changed] {, }]"

# The new wire may run over the tapped wire, and the old leaf may keep a
# dead end on the kept layers; any other open, dead end or joint stops the
# change.
tee -quiet -file $work/reports/final_wiring.rpt {check_wiring -verbose}
set file [open $work/reports/final_wiring.rpt]
set kinds {}
set faults 0
set read 0
while {[gets $file line] >= 0} {
    if {![regexp {^(\w+) (\S+) (M\d) \(([-0-9.]+), ([-0-9.]+)\)$} $line - kind net layer x y]} continue
    incr read
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set expected 0
    if {$kind eq "Overlap" && [dict exists $taps $net]} {
        lassign [dict get $taps $net] tap_layer x1 y1 x2 y2
        set expected [expr {$layer eq $tap_layer && [touches [list $x $y $x $y] \
            [list [expr {$x1 - 200}] [expr {$y1 - 200}] [expr {$x2 + 200}] [expr {$y2 + 200}]]]}]
    } elseif {$kind eq "DeadEnd" && [dict exists $changed $net] && $layer ni $change_layers} {
        set expected 1
    }
    dict incr kinds "$kind[expr {$expected ? {} : { (unexpected)}}]"
    if {!$expected} {
        puts "wiring fault: $line"
        incr faults
    }
}
close $file
puts "wiring: $read remarks, [join [lmap {kind count} $kinds {list $count $kind}] {, }]"
if {$faults} {
    error "$faults wiring faults on the changed layout"
}

# no wire of the old leaf may touch a moved pin
set file [open $work/changes.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] action net inst pin shapes
    set iterm [[$block findInst $inst] findITerm $pin]
    if {$action eq "remove" && [[$iterm getNet] getName] eq $net} {
        error "$inst/$pin is still on $net"
    }
    if {$action eq "add" && [[$iterm getNet] getName] ne $net} {
        error "$inst/$pin is not on $net"
    }
}
close $file

# design rules around the changed nets
set box {}
dict for {name -} $changed {
    set bounds [[[$block findNet $name] getWire] getBBox]
    set this [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq ""} {
        set box $this
    } else {
        set box [list [expr {min([lindex $box 0], [lindex $this 0])}] [expr {min([lindex $box 1], [lindex $this 1])}] \
            [expr {max([lindex $box 2], [lindex $this 2])}] [expr {max([lindex $box 3], [lindex $this 3])}]]
    }
}
set margin [expr {2 * $dbu}]
lassign $box x1 y1 x2 y2
set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
drt::check_drc -output_file $work/reports/final_drc.rpt -box $box
set file [open $work/reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts [format "rule check of (%.2f %.2f) to (%.2f %.2f) um: %d violations" {*}[lmap value $box {expr {$value / double($dbu)}}] $markers]
if {$markers} {
    error "$markers rule violations around the change"
}

write_verilog -remove_cells $physical_cells $work/6_final.v

# the scan paths through the group, by the flow's timer at both corners
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach {label pattern} [list into_group spare_${spare_group}_flop0/SI out_of_group $scan_successor_pin] {
    set pin [get_pins $pattern]
    if {[llength $pin] != 1} {
        error "$pattern matches [llength $pin] pins"
    }
    foreach corner $corners {
        set paths [find_timing_paths -path_delay min -scenes $corner -to $pin]
        if {![llength $paths]} {
            error "no hold path to $pattern at $corner"
        }
        puts [format "hold %s %s: %.1f ps" $label $corner [get_property [lindex $paths 0] slack]]
    }
}
report_corner_timing "the change"

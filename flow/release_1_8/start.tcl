set here [file dirname [info script]]
source [file join $here .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here timing.tcl]

load_corners $start_def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# every cell of the start but the fillers, as the later stages compare them
set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} continue
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] $master $x $y [$inst getOrient]]
}
write_tsv $start_cells_file {cell master x y orient} $rows
puts "start cells: [llength $rows], fillers left out"

# the fillers, which the final stage puts back wherever no new cell stands
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $filler_cells} continue
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] $master $x $y [$inst getOrient]]
}
write_tsv $start_fillers_file {cell master x y orient} $fillers
puts "start fillers: [llength $fillers]"

# The placement stage times the unchanged nets on these parasitics, so the
# start is extracted once here.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $start_parasitics
read_spef $start_parasitics

# The bars hold for the ECO, but the start's own misses are kept with the
# loop's figures, since the later stages judge the block by what the change
# did to it.
set rows {}
foreach mode {func shift} {
    if {$mode eq "shift"} {
        switch_to_shift
    }
    report_block $mode
    foreach miss [block_misses $setup_corner max $eco_setup_margin] {
        lassign $miss pin slack
        lappend rows [list $mode setup $pin [format %.1f $slack] ""]
        puts [format "start under the setup bar (%s): %s %.1f ps" $mode $pin $slack]
    }
    foreach miss [block_misses $hold_corner min $eco_hold_margin] {
        lassign $miss pin slack
        lappend rows [list $mode hold $pin "" [format %.1f $slack]]
        puts [format "start under the hold bar (%s): %s %.1f ps" $mode $pin $slack]
    }
    foreach entry [endpoint_timing [loop_pins]] {
        lassign $entry pin setup hold
        lappend rows [list $mode loop $pin [format_slack $setup] [format_slack $hold]]
    }
}
write_tsv $start_timing_file {mode kind pin setup hold} $rows

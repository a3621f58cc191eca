set here [file dirname [info script]]
source [file join $here .. .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here stage.tcl]

load_corners $start_def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# every cell of the start but the fillers, which the final stage restores
set cells {}
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set row [list [$inst getName] $master $x $y [$inst getOrient]]
    if {$master in $filler_cells} {
        lappend fillers $row
    } else {
        lappend cells $row
    }
}
write_tsv $start_cells_file {cell master x y orient} $cells
write_tsv $start_fillers_file {cell master x y orient} $fillers
puts "start cells: [llength $cells], fillers: [llength $fillers]"

# one extraction of the start, which the later stages keep for unchanged nets
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $start_parasitics
read_spef $start_parasitics

set rows [slew_table]
write_tsv $start_slews_file {net driver master cause slew pins ports} $rows
report_slew_causes start $rows

set timing {}
foreach mode {func shift} {
    if {$mode eq "shift"} {
        set_mode shift
        read_constraints $::env(SHIFT_SDC)
    }
    foreach corner $corners {
        set setup [sta::worst_slack -max -scene $corner]
        set hold [sta::worst_slack -min -scene $corner]
        puts [format "start %s %s: worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
        lappend timing [list $mode $corner [format %.1f $setup] [format %.1f $hold]]
    }
}
write_tsv $start_timing_file {mode corner setup hold} $timing

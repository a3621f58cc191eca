set here [file dirname [info script]]
source [file join $here .. corners.tcl]
source [file join $here settings.tcl]

load_corners $build/eco_route.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

check_vt_share
filler_placement $filler_cells
connect_supplies
check_placement
check_supplies
report_design_area

# the database is written before extraction, which drops the router's patches
write_def $build/6_final.def
write_verilog -remove_cells $physical_cells $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing "final"

# Every register input on a net of a new cell, with the chain flops that
# the new flops feed, keeps the ECO margins. The new flops share their
# chain neighbour's clock leaf, so no repair is run; a miss stops the flow.
set block [ord::get_db_block]
set endpoints {}
foreach inst [$block getInsts] {
    if {![regexp {^(eco_|spare_|u_window\.table_flags_q|u_config\.errors(_snapshot)?\\?\[3\\?\])} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] ne "CLK"} {
                dict set endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
            }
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
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6} continue
    incr timed
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
puts [format "ECO endpoints: %d register inputs, %d timed, worst setup %.1f ps, worst hold %.1f ps" \
    [dict size $endpoints] $timed $worst_setup $worst_hold]
if {!$timed} {
    error "no ECO endpoint is timed"
}
if {$worst_setup < $eco_setup_margin || $worst_hold < $eco_hold_margin} {
    error "ECO endpoints under the margins of $eco_setup_margin ps setup and $eco_hold_margin ps hold"
}

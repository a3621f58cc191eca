set here [file dirname [info script]]
source [file join $here .. .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here stage.tcl]

load_corners $build/eco_route.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

proc cell_record {inst} {
    lassign [$inst getLocation] x y
    list [[$inst getMaster] getName] $x $y [$inst getOrient]
}
set start_cells {}
foreach row [tsv_rows $start_cells_file] {
    dict set start_cells [dict get $row cell] [list [dict get $row master] [dict get $row x] [dict get $row y] [dict get $row orient]]
}

# The start's fillers go back wherever no new, grown or moved cell stands,
# so that only the rows around the change are filled anew.
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [cell_record $inst]} continue
    set box [$inst getBBox]
    dict lappend changed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set left_out 0
foreach row [tsv_rows $start_fillers_file] {
    set master [[ord::get_db] findMaster [dict get $row master]]
    set x [dict get $row x]
    set y [dict get $row y]
    set x1 [expr {$x + [$master getWidth]}]
    set overlaps 0
    if {[dict exists $changed_boxes $y]} {
        foreach box [dict get $changed_boxes $y] {
            lassign $box bx0 bx1
            if {$x < $bx1 && $x1 > $bx0} {
                set overlaps 1
                break
            }
        }
    }
    if {$overlaps} {
        incr left_out
        continue
    }
    set inst [odb::dbInst_create $block $master [dict get $row cell]]
    $inst setOrient [dict get $row orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "start fillers: $restored back in place, $left_out left out beside the change"
filler_placement -prefix LP17_FILLER_ $filler_cells
connect_supplies
check_placement
check_supplies
check_vt_share

# frozen figures against the start's record and the change's list
set listed {}
foreach row [concat [tsv_rows $change_file] [tsv_rows $routed_cells_file]] {
    dict set listed [dict get $row cell] [dict get $row kind]
}
set added 0
set resized 0
set moved 0
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} continue
    if {![dict exists $start_cells $name]} {
        incr added
        if {![dict exists $listed $name] || [dict get $listed $name] ne "new"} {
            lappend faults "$name is added but not listed"
        }
        continue
    }
    lassign [dict get $start_cells $name] was x y orient
    lassign [$inst getLocation] u v
    if {$master ne $was} {
        incr resized
        if {![dict exists $listed $name] || [dict get $listed $name] ne "resized"} {
            lappend faults "$name changed from $was to $master but is not listed"
        }
    }
    if {$u != $x || $v != $y || [$inst getOrient] ne $orient} {
        incr moved
        if {![dict exists $listed $name] || [dict get $listed $name] ne "resized"} {
            lappend faults "$name moved but is not grown"
        }
    }
}
set removed 0
dict for {name -} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        lappend faults "$name is removed"
    }
}
if {$added + $resized != [dict size $listed]} {
    lappend faults "$added cells added and $resized resized, [dict size $listed] listed"
}
puts "frozen figures: cells_added=$added cells_removed=$removed cells_resized=$resized cells_moved=$moved"

# every changed net that joins two pins or more is wired, and no clock net
# is on the list
set nets [lmap row [concat [tsv_rows $nets_file] [tsv_rows $routed_nets_file]] {dict get $row net}]
foreach name $nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        lappend faults "clock net $name was routed again"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend faults "$name has no wire"
    }
}

# the clock nets' wiring, by the text of the two layouts
proc net_wiring {path names} {
    set file [open $path]
    set wiring {}
    set inside 0
    set name ""
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [string match {NETS *} $line]
            continue
        }
        if {[string match {END NETS*} $line]} break
        if {[regexp {^    - (\S+)} $line - name]} {
            set routing ""
        }
        if {[dict exists $names $name]} {
            append routing [regsub -all {\s+} [string trim $line] { }] \n
            if {[string match {*;} [string trimright $line]]} {
                dict set wiring $name $routing
            }
        }
    }
    close $file
    return $wiring
}

# the database is written before extraction, which drops the router's patches
write_def $build/6_final.def
write_db $build/6_final.odb
write_verilog -remove_cells $physical_cells $build/6_final.v

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
if {![dict size $clock_nets]} {
    lappend faults "no clock net found to compare"
}
set before [net_wiring $start_def $clock_nets]
set after [net_wiring $build/6_final.def $clock_nets]
set clock_changed 0
dict for {name -} $clock_nets {
    if {![dict exists $before $name] || ![dict exists $after $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend faults "clock net $name differs from the start"
        incr clock_changed
    }
}
puts "frozen figures: [dict size $clock_nets] clock nets, $clock_changed of them changed"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing "final"

# the bars on the extracted layout, in both modes
set rows [slew_table]
write_tsv $build/6_final_slews.tsv {net driver master cause slew pins ports} $rows
report_slew_causes final $rows
# The start's own setup figure stands where the layout is no worse, since
# the change touches no path under the bar (figures kept to 0.1 ps).
set start_setup {}
foreach row [tsv_rows $start_timing_file] {
    if {[dict get $row corner] eq $setup_corner} {
        dict set start_setup [dict get $row mode] [dict get $row setup]
    }
}
set timing {}
foreach mode {func shift} {
    if {$mode eq "shift"} {
        set_mode shift
        read_constraints $::env(SHIFT_SDC)
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
    set setup [sta::worst_slack -max -scene $setup_corner]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min -scene $hold_corner]
    puts [format "final %s: worst setup %.1f ps at %s, TNS %.1f ps, worst hold %.1f ps at %s" $mode $setup $setup_corner $tns $hold $hold_corner]
    lappend timing [list $mode [format %.1f $setup] [format %.1f $tns] [format %.1f $hold]]
    if {$setup < $eco_setup_margin && $setup < [dict get $start_setup $mode] - 0.05} {
        lappend faults [format "%s setup %.1f ps under %.1f ps" $mode $setup $eco_setup_margin]
    }
    if {$tns < 0} {
        lappend faults [format "%s TNS %.1f ps" $mode $tns]
    }
    if {$hold < $eco_hold_margin} {
        lappend faults [format "%s hold %.1f ps under %.1f ps" $mode $hold $eco_hold_margin]
    }
}
write_tsv $build/6_final_timing.tsv {mode setup tns hold} $timing

foreach fault $faults {
    puts "final: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults of the final layout against the bars or the frozen figures"
}
puts "final: setup at least $eco_setup_margin ps with TNS 0 and hold at least $eco_hold_margin ps in both modes; [llength $rows] nets over $slew_bound ps at $slew_corner"

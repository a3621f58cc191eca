set here [file dirname [info script]]
source [file join $here .. corners.tcl]
source [file join $here settings.tcl]
source [file join $here timing.tcl]

load_corners $build/eco_route.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

check_vt_share

# The start's fillers go back where no new cell stands, so that only the
# rows around the change are filled anew and the rest of the layout keeps
# the start's shapes.
set new_boxes {}
set start_names {}
foreach row [tsv_rows $start_cells_file] {
    dict set start_names [dict get $row cell] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] > [[[lindex [$block getRows] 0] getSite] getHeight]} {
        error "new cell [$inst getName] spans more than one row"
    }
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set restored 0
set left_out 0
foreach row [tsv_rows $start_fillers_file] {
    set master [[ord::get_db] findMaster [dict get $row master]]
    set x [dict get $row x]
    set y [dict get $row y]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set overlaps 0
    if {[dict exists $new_boxes $y]} {
        foreach box [dict get $new_boxes $y] {
            lassign $box bx0 bx1 by1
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
puts "start fillers: $restored back in place, $left_out left out under new cells"
filler_placement -prefix ECO18_FILLER_ $filler_cells
connect_supplies
check_placement
check_supplies
report_design_area

# the frozen figures: cells against the start's record and the change's list
set listed {}
set flops {}
foreach row [tsv_rows $change_file] {
    dict set listed [dict get $row cell] [dict get $row kind]
    if {[dict get $row kind] eq "new" && [[[$block findInst [dict get $row cell]] getMaster] isSequential]} {
        lappend flops [dict get $row cell]
    }
}
set start_cells {}
foreach row [tsv_rows $start_cells_file] {
    dict set start_cells [dict get $row cell] [list [dict get $row master] [dict get $row x] [dict get $row y] [dict get $row orient]]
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
        if {![dict exists $listed $name] || [dict get $listed $name] eq "resized"} {
            lappend faults "$name is added but not listed"
        }
        continue
    }
    lassign [dict get $start_cells $name] was x y orient
    lassign [$inst getLocation] u v
    if {$u != $x || $v != $y || [$inst getOrient] ne $orient} {
        incr moved
        lappend faults "$name moved"
    }
    if {$master ne $was} {
        incr resized
        if {![dict exists $listed $name] || [dict get $listed $name] ne "resized"} {
            lappend faults "$name changed from $was to $master but is not listed"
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

# the database is written before extraction, which drops the router's patches
write_def $build/6_final.def
write_db $build/6_final.odb
write_verilog -remove_cells $physical_cells $build/6_final.v

# nets whose wiring differs from the start's, by the text of the two layouts
proc net_wiring {path} {
    set file [open $path]
    set wiring {}
    set inside 0
    set routing ""
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [string match {NETS *} $line]
            continue
        }
        if {[string match {END NETS*} $line]} break
        if {[regexp {^    - (\S+)} $line - name]} {
            set routing ""
            set routed 0
        }
        if {[string match {*+ ROUTED*} $line]} {
            set routed 1
        }
        if {$routed} {
            append routing [regsub -all {\s+} [string trim $line] { }] \n
        }
        if {[string match {*;} [string trimright $line]]} {
            dict set wiring $name $routing
        }
    }
    close $file
    return $wiring
}
set before [net_wiring $start_def]
set after [net_wiring $build/6_final.def]
set nets [lmap row [tsv_rows $nets_file] {dict get $row net}]
set changed_wiring 0
set beyond {}
dict for {name routing} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $routing} {
        incr changed_wiring
        if {$name ni $nets} {
            lappend beyond $name
        }
    }
}
puts "frozen figures: cells_added=$added cells_removed=$removed cells_resized=$resized cells_moved=$moved nets_rerouted=$changed_wiring"
puts "rerouted by the router beyond the change: [llength $beyond] ([join $beyond {, }])"

# every net of the change that joins two pins or more is wired
set unwired {}
foreach name $nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unwired $name
        lappend faults "$name has no wire"
    }
}
puts "changed nets without wire: [llength $unwired]"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing "final"

# each endpoint of the change and the loop against the bars, in both modes
set start_rows [tsv_rows $start_timing_file]
set placed_rows [tsv_rows $placed_timing_file]
lassign [report_endpoints func [eco_endpoints $nets $flops]] failures rows
switch_to_shift
lassign [report_endpoints shift [eco_endpoints $nets $flops]] shift_failures shift_rows
set failures [concat $faults $failures $shift_failures]
set rows [concat $rows $shift_rows]
write_tsv $build/6_final_timing.tsv {mode kind pin setup hold} $rows

# the loop's worst, at the start, at placement and routed
proc worst_by_register {rows mode kind column} {
    set worst {}
    foreach row $rows {
        if {[dict get $row mode] ne $mode || [dict get $row kind] ne $kind} continue
        set value [dict get $row $column]
        if {![string is double -strict $value]} continue
        regsub {\\?\[.*$|\$.*$} [lindex [split [dict get $row pin] /] 0] {} register
        if {![dict exists $worst $register] || $value < [dict get $worst $register]} {
            dict set worst $register $value
        }
    }
    return $worst
}
set final_rows [lmap row $rows {
    lassign $row mode kind pin setup hold
    dict create mode $mode kind $kind pin $pin setup $setup hold $hold
}]
foreach mode {func shift} {
    foreach column {setup hold} {
        set start [worst_by_register $start_rows $mode loop $column]
        set placed [worst_by_register $placed_rows $mode loop $column]
        set final [worst_by_register $final_rows $mode loop $column]
        dict for {register value} $final {
            puts [format "loop %s %s %s: start %s, placed %s, routed %.1f ps" $mode $column $register \
                [expr {[dict exists $start $register] ? [dict get $start $register] : "-"}] \
                [expr {[dict exists $placed $register] ? [dict get $placed $register] : "-"}] $value]
        }
    }
}

foreach failure $failures {
    puts "final: $failure"
}
if {[llength $failures]} {
    error "[llength $failures] faults of the final layout against the bars, the frozen figures or the wiring"
}
puts "final: every changed and loop endpoint meets $eco_setup_margin ps setup and $eco_hold_margin ps hold"

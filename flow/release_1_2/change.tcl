set here [file dirname [info script]]
source [file join $here .. common.tcl]
source [file join $here settings.tcl]
source [file join $here shapes.tcl]

read_physical
read_def $start_def
set block [ord::get_db_block]

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source [file join $here connect.tcl]

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name was added, moved or changed"
    }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
    error "the cell count changed"
}

write_def $build/change.def

set out [open $build/changes.tsv w]
puts $out "action\tnet\tinstance\tpin\tshapes"
foreach change $changes {
    puts $out [join $change \t]
}
close $out

# every spare cell, with what the change made of it
set out [open $build/spare_cells.tsv w]
puts $out "cell\tgroup\tmaster\tuse"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_(flop|nand|nor|inv|ao|buf|tie)\d*$} $name - group]} continue
    set short [string range $name [string length $spare_prefix] end]
    set use [expr {[string match $spare_prefix* $name] && [dict exists $used $short] ? [lindex [dict get $used $short] 1] : ""}]
    puts $out [join [list $name $group [[$inst getMaster] getName] $use] \t]
}
close $out

set out [open $build/tie_points.tsv w]
puts $out "bit\tvalue\tcell\tpin"
foreach point $tie_points {
    puts $out [join $point \t]
}
close $out

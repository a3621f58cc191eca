# core utilization and the share of SLVT cells of a placed or final DEF
source [file join [file dirname [info script]] .. flow common.tcl]

set def $::env(CELL_DEF)
if {![file readable $def]} {
    error "cell report: no DEF $def"
}
read_physical
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    error "cell report: $def has no core area"
}

# cells, taps and macros count against the core, fill and decaps do not
set count [dict create cells 0 taps 0 macros 0 spacers 0]
set area [dict create cells 0.0 taps 0.0 macros 0.0 spacers 0.0]
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$type eq "CORE_SPACER"} {
        set kind spacers
    } elseif {[string match CORE* $type]} {
        set kind cells
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            error "cell report: no threshold voltage in the name of $name"
        }
        dict incr vt_count $vt
    } else {
        error "cell report: [$inst getName] is a $type cell"
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict get $count cells] == 0} {
    error "cell report: $def has no standard cells"
}

puts "cell report of $def"
puts [format "core area: %.1f um2 (%.2f x %.2f um)" $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
foreach kind {cells taps macros spacers} {
    puts [format "%s: %d, %.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
puts [format "utilization: %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]

set cells [dict get $count cells]
foreach {vt label} {L LVT R RVT SL SLVT} {
    puts [format "%s cells: %d of %d (%.1f%%)" $label [dict get $vt_count $vt] $cells [expr {100.0 * [dict get $vt_count $vt] / $cells}]]
}
set share [expr {double([dict get $vt_count SL]) / $cells}]
if {$share > $slvt_share_limit} {
    error [format "cell report: SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
}
puts [format "SLVT share within the limit of %.0f%%" [expr {100 * $slvt_share_limit}]]

lassign $argv lef_file out_file
if {$lef_file eq "" || $out_file eq ""} {
    puts stderr "usage: tclsh scripts/pin_table.tcl BLOCK.lef OUT.rst"
    exit 2
}

# pins and their shapes from the abstract
set file [open $lef_file]
set macro ""
set width 0
set height 0
set pin ""
set layer ""
set in_obs 0
set direction {}
set use {}
set shapes {}
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO {
            set macro [lindex $words 1]
        }
        SIZE {
            if {![regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
                error "$lef_file:$line_number: unreadable SIZE: $line"
            }
        }
        PIN {
            set pin [lindex $words 1]
            dict set shapes $pin {}
        }
        DIRECTION {
            dict set direction $pin [string tolower [lindex $words 1]]
        }
        USE {
            dict set use $pin [lindex $words 1]
        }
        OBS {
            set in_obs 1
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$in_obs} continue
            if {$pin eq "" || [llength $words] < 6} {
                error "$lef_file:$line_number: shape outside a pin: $line"
            }
            dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $file

if {$macro eq "" || $width <= 0 || $height <= 0 || ![dict size $shapes]} {
    error "$lef_file: no macro, size or pins"
}

# edge and position along it of every signal pin
set epsilon 0.0005
set ports {}
dict for {pin pin_shapes} $shapes {
    if {[dict get $use $pin] in {POWER GROUND}} continue
    if {![llength $pin_shapes]} {
        error "pin $pin has no shape"
    }
    regexp {^([^\[]+)(\[\d+\])?$} $pin -> port
    foreach shape $pin_shapes {
        lassign $shape layer x0 y0 x1 y1
        if {abs($y1 - $height) < $epsilon} {
            set edge north
            set span [list $x0 $x1]
        } elseif {abs($x1 - $width) < $epsilon} {
            set edge east
            set span [list $y0 $y1]
        } elseif {abs($y0) < $epsilon} {
            set edge south
            set span [list $x0 $x1]
        } elseif {abs($x0) < $epsilon} {
            set edge west
            set span [list $y0 $y1]
        } else {
            error "pin $pin: shape $shape does not touch the boundary"
        }
        dict lappend ports [list $edge $port] [list $pin $layer {*}$span]
    }
}

# one row for each port and edge
proc number {value} {
    format %.3f $value
}

set edge_order {north east south west}
set rows {}
dict for {key entries} $ports {
    lassign $key edge port
    set pins {}
    set indices {}
    set layers {}
    set widths {}
    set from Inf
    set to -Inf
    foreach entry $entries {
        lassign $entry pin layer low high
        dict set pins $pin 1
        if {[regexp {\[(\d+)\]$} $pin -> index]} {
            lappend indices $index
        }
        dict set layers $layer 1
        dict set widths [number [expr {$high - $low}]] 1
        set from [expr {min($from, $low)}]
        set to [expr {max($to, $high)}]
    }
    set layer_list [lsort -dictionary [dict keys $layers]]
    set width_list [lsort -real [dict keys $widths]]
    if {[llength $indices]} {
        set indices [lsort -integer $indices]
        set port "$port\[[lindex $indices end]:[lindex $indices 0]\]"
    }
    lappend rows [list [lsearch $edge_order $edge] $from $edge "``$port``" \
        [dict get $direction [lindex [dict keys $pins] 0]] [dict size $pins] \
        [join $layer_list ", "] [number $from] [number $to] [join $width_list ", "]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# supply straps
set supplies {}
dict for {pin pin_shapes} $shapes {
    if {[dict get $use $pin] ni {POWER GROUND}} continue
    set layers {}
    set xs {}
    set strap_widths {}
    set bottom Inf
    set top -Inf
    foreach shape $pin_shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
            error "$pin: shape $shape is no north to south strap"
        }
        dict set layers $layer 1
        lappend xs [expr {($x0 + $x1) / 2.0}]
        dict set strap_widths [number [expr {$x1 - $x0}]] 1
        set bottom [expr {min($bottom, $y0)}]
        set top [expr {max($top, $y1)}]
    }
    set xs [lsort -real $xs]
    set pitches {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
        dict set pitches [number [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]] 1
    }
    lappend supplies [list $pin [join [lsort [dict keys $layers]] ", "] [llength $xs] \
        [join [lsort -real [dict keys $strap_widths]] ", "] [number [lindex $xs 0]] \
        [number [lindex $xs end]] [join [lsort -real [dict keys $pitches]] ", "] \
        "[number $bottom] to [number $top]"]
}
if {![llength $supplies]} {
    error "$lef_file: no supply pins"
}

# reStructuredText simple table
proc table {out header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set rule [join $rule "  "]
    puts $out $rule
    foreach row [linsert $rows 0 $header] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-*s $width $cell]
        }
        puts $out [string trimright [join $cells "  "]]
        if {$row eq $header} {
            puts $out $rule
        }
    }
    puts $out $rule
    puts $out ""
}

# written beside the output and moved over it at the end, so that a failed
# run leaves the committed table as it was
set temporary $out_file.new
set out [open $temporary w]
puts $out ".. Generated by scripts/pin_table.tcl from the block's LEF abstract. Do not"
puts $out "   edit. Rebuild with make $out_file."
puts $out ""
set lef_name [file join {*}[lrange [file split $lef_file] end-1 end]]
puts $out "The pins below are read by scripts/pin_table.tcl from the abstract"
puts $out "$lef_name of the final layout, a block of [number $width] um by [number $height] um."
puts $out "Positions are from the south-west corner, along x on the north and south"
puts $out "edges and along y on the east and west edges, and a pin's width is its size"
puts $out "along the edge."
puts $out ""

set pin_rows {}
foreach row $rows {
    lappend pin_rows [lrange $row 2 end]
}
table $out {Edge Port Direction Pins Layers {From (um)} {To (um)} {Width (um)}} $pin_rows

puts $out "The supply pins are straps that run north to south over the core."
puts $out ""
table $out {Net Layer Straps {Width (um)} {First x (um)} {Last x (um)} {Pitch (um)} {Extent in y (um)}} $supplies
close $out
file rename -force $temporary $out_file
puts "wrote $out_file: [llength $pin_rows] port rows, [llength $supplies] supply nets"

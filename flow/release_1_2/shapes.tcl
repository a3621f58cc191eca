# shapes of an instance pin on the routing layers, in the block's
# coordinates
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            switch $orient {
                R0 { }
                MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
                MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
                R180 {
                    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                }
                default { error "[$inst getName] has orientation $orient" }
            }
            lappend shapes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
        }
    }
    return $shapes
}

proc overlaps {a b} {
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}
}

proc touches {a b} {
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}
}

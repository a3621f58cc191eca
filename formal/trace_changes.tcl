# a witness display as one line a step, with the miter inputs that changed

proc hex {bits} {
    if {[string length $bits] <= 4} {
        return $bits
    }
    set pad [expr {(4 - [string length $bits] % 4) % 4}]
    set bits [string repeat 0 $pad]$bits
    set digits ""
    foreach {a b c d} [split $bits ""] {
        scan $a$b$c$d %b nibble
        append digits [format %x $nibble]
    }
    return 0x$digits
}

set last [dict create]
set step -1
set line ""

while {[gets stdin text] >= 0} {
    if {![regexp {^\s+#(\d+) ([^ ]+) = ([01x]+)$} $text -> number name value]} {
        continue
    }
    if {[string first . $name] >= 0} {
        continue
    }
    regsub {\[.*\]$} $name "" name
    if {$number != $step} {
        if {$line ne ""} {
            puts $line
        }
        set step $number
        set line [format "step %3d:" $step]
    }
    if {![dict exists $last $name] || [dict get $last $name] ne $value} {
        append line " $name=[hex $value]"
        dict set last $name $value
    }
}

if {$line ne ""} {
    puts $line
}

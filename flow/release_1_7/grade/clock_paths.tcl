set here [file dirname [info script]]
source [file join $here .. .. common.tcl]
source [file join $here settings.tcl]

read_physical
read_def $start_def
set block [ord::get_db_block]

# every cell from a spare flop's clock pin back to the clock port
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            if {[llength $ports] != 1} {
                error "clock net [$net getName] has neither a driver nor one port"
            }
            return [linsert $path 0 [lindex $ports 0]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set path [linsert $path 0 "[$inst getName] ($master)"]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] passes [$inst getName] ($master)"
        }
    }
}

set out [open $build/spare_clocks.tsv w]
puts $out "flop\tgroup\tleaf\tgates\tpath"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_flop\d+$} $name - group]} continue
    set clock [$inst findITerm CLK]
    set path [clock_path $clock]
    set gates {}
    foreach step $path {
        if {[regexp {^(\S+) \(ICG} $step - gate]} {
            lappend gates $gate
        }
    }
    puts $out [join [list $name $group [[$clock getNet] getName] [join $gates ,] [join $path { > }]] \t]
    incr count
}
close $out
puts "spare flops: $count, clock paths in $build/spare_clocks.tsv"
if {$count != $spare_flop_count} {
    error "$count spare flops, expected $spare_flop_count"
}

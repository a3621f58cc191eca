# traces the scan chains of a netlist for the shift simulation, and writes
# each chain's length and inversion for the testbench, with a copy of the
# netlist whose cells all name the RVT models
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scan_shift_chains.tcl NETLIST OUT_DIR"
    exit 2
}
lassign $argv netlist out_dir

set file [open $netlist]
set text [read $file]
close $file

proc net_key {name} {
    string trim [string trimleft [string trim $name] \\]
}

# instances and the loads of each net
set master {}
set pins {}
set loads {}
set statements [split [regsub {\s*endmodule\s*$} $text {}] ";"]
foreach statement $statements {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire)\M} $statement]} continue

    # a net joined to another acts as a buffer, and a constant joins nothing
    if {[regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$} $statement -> target source]} {
        if {[regexp {^\d*'[bh]} $source]} continue
        set name "assign [net_key $target]"
        dict set master $name BUF_assign
        dict set pins $name Y [net_key $target]
        dict lappend loads [net_key $source] [list $name A]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell name body]} {
        error "unparsed statement: [string range $statement 0 120]"
    }
    set name [net_key $name]
    set found [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body]
    if {[string trim [regsub -all {\.\w+\([^()]*\)|,} $body {}]] ne ""} {
        error "unparsed connections of $name"
    }
    dict set master $name $cell
    foreach {-> pin net} $found {
        set net [net_key $net]
        dict set pins $name $pin $net
        dict lappend loads $net [list $name $pin]
    }
}
if {![regexp {\minput\s*\[(\d+):0\]\s*scan_in\s*;} $text -> top_chain]} {
    error "no scan_in port in $netlist"
}
set chain_count [expr {$top_chain + 1}]
puts "netlist: $netlist, [dict size $master] instances, $chain_count chains"

# next scan element behind a net, through buffers and inverters: a list of
# {kind item inversions}
proc next_in_chain {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend found [list port $net $inversions]
        }
        if {![dict exists $::loads $net]} continue
        foreach load [dict get $::loads $net] {
            lassign $load inst pin
            set cell [dict get $::master $inst]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "D" && [string match DLL* $cell]} {
                lappend found [list latch $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $cell]} {
                set through [expr {$inversions + [string match INV* $cell]}]
                lappend queue [list [dict get $::pins $inst Y] $through]
            }
        }
    }
    return $found
}

# walk each chain from its scan_in to its scan_out
set on_chain {}
set words {}
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set inversions 0
    set latches 0
    while 1 {
        set steps [next_in_chain $net]
        if {[llength $steps] != 1} {
            error "chain $chain breaks after $length flops at net $net: [llength $steps] next elements"
        }
        lassign [lindex $steps 0] kind item through
        incr inversions $through
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                error "chain $chain ends on $item"
            }
            break
        }
        if {[dict exists $on_chain $item]} {
            error "chain $chain meets $item a second time"
        }
        dict set on_chain $item $chain
        if {$kind eq "latch"} {
            incr latches
            set net [dict get $pins $item Q]
            continue
        }
        # the scan flops have only QN, so every flop inverts the chain
        incr length
        incr inversions
        set net [dict get $pins $item QN]
    }
    set parity [expr {$inversions % 2}]
    puts [format "chain %2d: %4d flops, %d lockup latches, %s" $chain $length $latches [expr {$parity ? "inverting" : "not inverting"}]]
    lappend words [format %05x [expr {2 * $length + $parity}]]
    set longest [expr {max($longest, $length)}]
}

set off_chain 0
dict for {inst cell} $master {
    if {[dict exists $pins $inst SI] && ![dict exists $on_chain $inst]} {
        puts "not on a chain: $inst"
        incr off_chain
    }
}
if {$off_chain} {
    error "$off_chain scan flops are on no chain"
}
puts "longest chain: $longest flops"

# the testbench reads one word a chain: the length, then the inversion in bit 0
file mkdir $out_dir
set file [open [file join $out_dir chains.hex] w]
puts $file [join $words \n]
close $file

# the kit models only the RVT cells, and the other Vt have the same function
set file [open [file join $out_dir netlist.v] w]
puts -nonewline $file [regsub -all {(_ASAP7_75t_)S?L\M} $text {\1R}]
close $file

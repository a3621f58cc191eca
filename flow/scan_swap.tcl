# every flop but the reset synchronizers' becomes its scan twin under the
# same name. The twins have two more pins, so each flop is rebuilt, not swapped.
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "no net $scan_enable_port"
}
set flops {}
set kept 0
foreach inst [$block getInsts] {
    if {[string match $reset_sync_flops [$inst getName]]} {
        incr kept
        continue
    }
    set name [[$inst getMaster] getName]
    foreach {flop scan} $scan_swap {
        if {[string match ${flop}_* $name]} {
            lappend flops [list $inst [$db findMaster [string map [list $flop $scan] $name]]]
        }
    }
}
foreach entry $flops {
    lassign $entry inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
}
connect_supplies
puts "scan swap: [llength $flops] flops, $kept reset synchronizer flops kept"

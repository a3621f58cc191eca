# power of each table and bank macro in the sign-off power run, against the
# figures that the IR drop limit assumes
# a faster grade scales both figures by its clock
if {[llength $argv] ni {2 4}} {
    puts stderr "usage: tclsh macro_power.tcl INSTANCES_TSV LANES \[TABLE_MW BANK_MW\]"
    exit 2
}
lassign $argv table lanes table_mw bank_mw
if {[llength $argv] == 2} {
    set table_mw 2.0
    set bank_mw 1.0
}
set least_mw [dict create table $table_mw bank $bank_mw]
set expected [dict create table $lanes bank 2]

if {![file readable $table]} {
    puts "FAIL no power table $table: the check needs a full sign-off run"
    exit 1
}
set file [open $table]
set lines [split [string trimright [read $file] \n] \n]
close $file

set header [split [lindex $lines 0] \t]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
    puts "FAIL $table has no instance and total_w columns"
    exit 1
}

# every row is read, so that a damaged table cannot hide a macro
set found [dict create table {} bank {}]
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line \t]
    set total [lindex $fields $total_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $total] || ![regexp {^[-+0-9.eE]+$} $total]} {
        puts "FAIL $table line $line_number is not a row of the table: $line"
        exit 1
    }
    set name [lindex $fields $name_column]
    if {[regexp {^u_lane\[\d+\]\..*u_table\.u_sram$} $name]} {
        dict lappend found table [list $name [expr {1000.0 * $total}]]
    } elseif {[regexp {^u_banks\.u_bank\d+\.u_sram$} $name]} {
        dict lappend found bank [list $name [expr {1000.0 * $total}]]
    }
}

set faults 0
foreach kind {table bank} {
    set macros [lsort -index 0 [dict get $found $kind]]
    if {[llength $macros] != [dict get $expected $kind]} {
        puts "FAIL [llength $macros] $kind macros in $table, expected [dict get $expected $kind]"
        incr faults
    }
    foreach macro $macros {
        lassign $macro name power
        set least [dict get $least_mw $kind]
        set verdict [expr {$power < $least ? "FAIL" : "ok"}]
        puts [format "%-4s %-36s %6.3f mW (at least %.2f)" $verdict $name $power $least]
        if {$power < $least} {
            incr faults
        }
    }
}
if {$faults} {
    puts "macro power: $faults faults"
    exit 1
}
puts "macro power passed"

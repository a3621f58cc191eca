# tclsh remove_port.tcl TOP PORT IN OUT: a copy of a gate netlist without an
# output port of its top module, whose drivers are left open
lassign $argv top port source target
set file [open $source]
set text [read $file]
close $file

set start [string first "module $top" $text]
if {$start < 0} {
    set start [string first "module \\$top " $text]
}
set finish [string first "endmodule" $text $start]
set body [string range $text $start $finish]

set header_end [string first ";" $body]
set header [string range $body 0 $header_end]
regsub -all "(\\(|,)\\s*$port\\s*(?=,|\\))" $header {\1} header
regsub -all {\(\s*,} $header {(} header
regsub -all {,\s*,} $header {,} header
regsub -all {,\s*\)} $header {)} header
set rest [string range $body [expr {$header_end + 1}] end]
regsub -all -line "^\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;\\s*\n" $rest {} rest
regsub -all -line "^\\s*assign\\s+$port\\M.*;\\s*\n" $rest {} rest
regsub -all "\\(\\s*${port}(\\s*\\\[\\d+\\\])?\\s*\\)" $rest {()} rest

set file [open $target w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$header$rest[string range $text [expr {$finish + 1}] end]
close $file

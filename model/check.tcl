set model_dir [file dirname [file normalize [info script]]]
source [file join $model_dir fp.tcl]
source [file join $model_dir tans.tcl]
source [file join $model_dir engine.tcl]

set cases_dir [file join [file dirname $model_dir] tests cases]
set flips {}
set selected {}
set window skip
for {set i 0} {$i < [llength $argv]} {incr i} {
    set argument [lindex $argv $i]
    switch -- $argument {
        -cases {
            set cases_dir [lindex $argv [incr i]]
        }
        -flip {
            lappend flips [lindex $argv [incr i]]
        }
        -window {
            set window [lindex $argv [incr i]]
        }
        default {
            if {[string match -* $argument]} {
                puts stderr "usage: tclsh model/check.tcl ?-cases DIR? ?-flip CASE/FILE:WORD:BIT? ?-window skip|keep? ?CASE ...?"
                exit 2
            }
            lappend selected $argument
        }
    }
}

set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# worked values (operation, two operands, expected result)
set worked {
    mul 1 0x3F80 0x3F800000
    mul -3 0x3FC0 0xC0900000
    mul 32768 0x3F80 0x47000000
    mul -32512 0x3F80 0xC6FE0000
    mul 32767 0x437F 0x4AFEFE02
    mul 1 0x7F7F 0x7F7F0000
    mul 2 0x7F7F 0x7F800000
    mul -2 0x7F7F 0xFF800000
    mul 3 0x0080 0x01400000
    mul -1 0x0081 0x80810000
    mul 0 0x7F80 0x7FC00000
    mul 0 0xFF80 0x7FC00000
    mul -2 0xFF80 0x7F800000
    mul 5 0x7FC1 0x7FC00000
    mul 0 0xFF81 0x7FC00000
    mul 1 0x7FFF 0x7FC00000
    mul -7 0x0001 0x80000000
    mul 7 0x8040 0x80000000
    mul -7 0x8040 0x00000000
    mul 0 0xBF80 0x80000000
    mul 0 0x3F80 0x00000000
    mul -1 0x0000 0x80000000
    mul 0 0x8000 0x80000000
    add 0x3F800000 0x3F800000 0x40000000
    add 0x40400000 0xBF800000 0x40000000
    add 0x3FC00000 0xC0200000 0xBF800000
    add 0x3F800000 0xB3800000 0x3F7FFFFF
    add 0x3F800000 0xB3000000 0x3F800000
    add 0x3F800000 0x33800000 0x3F800000
    add 0x3F800001 0x33800000 0x3F800002
    add 0x3F800000 0x33800001 0x3F800001
    add 0x4B800000 0x3F800000 0x4B800000
    add 0x4B800001 0x3F800000 0x4B800002
    add 0x7F7FFFFF 0x73000000 0x7F800000
    add 0x7F7FFFFF 0x72FFFFFF 0x7F7FFFFF
    add 0x7F7F0000 0x7F7F0000 0x7F800000
    add 0xFF7F0000 0xFF7F0000 0xFF800000
    add 0x00800000 0x80800000 0x00000000
    add 0xC0900000 0x40900000 0x00000000
    add 0x80000000 0x80000000 0x80000000
    add 0x00000000 0x80000000 0x00000000
    add 0x80000000 0x00000000 0x00000000
    add 0x00810000 0x80800000 0x00000000
    add 0x80810000 0x00800000 0x80000000
    add 0x01000000 0x80810000 0x00000000
    add 0x00800000 0x00800000 0x01000000
    add 0x00400000 0x00800000 0x00800000
    add 0x80400000 0x00000000 0x00000000
    add 0x80400000 0x80000000 0x80000000
    add 0x7F800000 0xFF800000 0x7FC00000
    add 0xFF800000 0x7F800000 0x7FC00000
    add 0x7F800000 0x7F800000 0x7F800000
    add 0xFF800000 0x3F800000 0xFF800000
    add 0x7FC00000 0x3F800000 0x7FC00000
    add 0x3F800000 0xFFC12345 0x7FC00000
    add 0x7F800000 0x7F800001 0x7FC00000
}
set matched 0
set total 0
foreach {operation left right expected} $worked {
    if {$operation eq "mul"} {
        set result [fp::fmul $left $right]
    } else {
        set result [fp::fadd $left $right]
    }
    incr total
    if {$result == $expected} {
        incr matched
    } else {
        fail [format "%s %s %s gives 0x%08X, expected %s" $operation $left $right $result $expected]
    }
}
puts "arithmetic: $matched of $total worked values match"

# table flag rule on single words of an otherwise clean record, whose
# entries take every bit count from 0 to 8 with all other bits set
set clean_words {}
for {set index 0} {$index < 256} {incr index} {
    set low [expr {0xFF0F | (($index % 9) << 4)}]
    set high [expr {0xFF0F | ((($index + 4) % 9) << 4)}]
    lappend clean_words [expr {$low | ($high << 16)}]
}
set matched 0
set total 1
if {[engine::table_flags $clean_words] == 0} {
    incr matched
} else {
    fail "table flags [engine::table_flags $clean_words] on a clean record"
}
foreach position {0 128 255} {
    foreach tensor {0 1} {
        for {set count 8} {$count < 16} {incr count} {
            set shift [expr {16 * $tensor + 4}]
            set word [expr {([lindex $clean_words $position] & ~(15 << $shift)) | ($count << $shift)}]
            set flags [engine::table_flags [lreplace $clean_words $position $position $word]]
            set expected [expr {$count > 8 ? 1 << $tensor : 0}]
            incr total
            if {$flags == $expected} {
                incr matched
            } else {
                fail "table flags $flags with count $count in tensor $tensor of word $position, expected $expected"
            }
        }
    }
}
puts "table flags: $matched of $total records match"

# table_count and results of one tile per tensor after table records with
# flagged entries, which the model must accept
proc stream_beats {records} {
    set beats {}
    foreach record $records {
        set last [expr {[llength $record] - 1}]
        set index 0
        foreach beat $record {
            lappend beats [expr {(($index == $last) << 128) | $beat}]
            incr index
        }
    }
    return $beats
}

proc set_count {record word tensor count} {
    set beat [expr {1 + $word / 4}]
    set shift [expr {32 * ($word % 4) + 16 * $tensor + 4}]
    lset record $beat [expr {([lindex $record $beat] & ~(15 << $shift)) | ($count << $shift)}]
    return $record
}

set flag_lanes 6
set flag_tables [list [tans::build_table [tans::geometric_counts 8 25] 163] \
    [tans::build_table [tans::geometric_counts 1 3 2 7] 91]]
set clean_record [tans::table_record {*}$flag_tables]
set flag_tiles {}
foreach tensor {0 1} {
    set rows {}
    for {set lane 0} {$lane < $flag_lanes} {incr lane} {
        set row {}
        for {set column 0} {$column < 256} {incr column} {
            lappend row [tans::symbol_value [expr {(5 * $lane + 3 * $column + $tensor) % 16}]]
        }
        lappend rows $row
    }
    lappend flag_tiles [tans::tile_record [lindex $flag_tables $tensor] $rows $tensor 0 $tensor]
}
set flag_activations {}
for {set column 0} {$column < 256} {incr column} {
    lappend flag_activations [expr {(($column == 255) << 32) | ((0x9E3779B9 * ($column + 1)) & 0xFFFFFFFF)}]
}
set flag_scales [lrepeat [expr {8 * $flag_lanes}] 0x3F803F80]

set tensor_0_flagged [set_count $clean_record 255 0 15]
set tensor_1_flagged [set_count $clean_record 0 1 9]
set both_flagged [set_count $tensor_0_flagged 128 1 12]
set matched 0
set total 0
set clean_results {}
foreach {label tables expected specified} [list \
    clean [list $clean_record] 0 {1 1} \
    "tensor 1 flagged" [list $tensor_1_flagged] 8 {1 0} \
    "tensor 0 flagged" [list $tensor_0_flagged] 8 {0 1} \
    "both flagged" [list $both_flagged] 8 {0 0} \
    "both flagged, then a clean record" [list $both_flagged $clean_record] 0 {1 1}] {
    incr total
    if {[catch {
        set beats [stream_beats [concat $tables $flag_tiles]]
        lassign [engine::run $beats $flag_activations $flag_scales $flag_lanes] results counts got
        if {$got != $expected} {
            error "ERRORS $got, expected $expected"
        }
        set per_tile [expr {4 * $flag_lanes}]
        foreach tile {0 1} tile_specified $specified {
            set tile_results [lrange $results [expr {$tile * $per_tile}] [expr {$tile * $per_tile + $per_tile - 1}]]
            if {$label eq "clean"} {
                if {{} in $tile_results} {
                    error "tile $tile with clean tables has unspecified results"
                }
                lappend clean_results $tile_results
            }
            if {$tile_specified && $tile_results ne [lindex $clean_results $tile]} {
                error "tile $tile results differ from those with clean tables"
            }
            if {!$tile_specified && $tile_results ne [lrepeat $per_tile {}]} {
                error "tile $tile on a flagged tensor has results"
            }
        }
    } message]} {
        fail "table_count with $label: $message"
    } else {
        incr matched
    }
}
puts "table_count: $matched of $total streams match"

# record length: a bad record between tiles P and Q of a clean stream of
# P, Q and S. Q follows the bad record, so only P and S stay specified, and
# they must equal the clean stream's. The keep window must change S.
proc length_tile {index tensor release} {
    global flag_tables flag_lanes
    set rows {}
    for {set lane 0} {$lane < $flag_lanes} {incr lane} {
        set row {}
        for {set column 0} {$column < 256} {incr column} {
            lappend row [tans::symbol_value [expr {(5 * $lane + 3 * $column + 7 * $index + $tensor) % 16}]]
        }
        lappend rows $row
    }
    tans::tile_record [lindex $flag_tables $tensor] $rows $tensor 0 $release
}

proc resize {record count} {
    set header [lindex $record 0]
    set words [lrange [tans::record_words $record] 0 [expr {(($header >> 8) & 0xFFF) - 1}]]
    for {set j [llength $words]} {$j < 8 * (($count + 7) / 8)} {incr j} {
        lappend words [expr {(0x9E3779B9 * ($j + 1)) >> 16 & 0xFFFF}]
    }
    set resized [list [expr {($header & ~(0xFFF << 8)) | ($count << 8)}] [lindex $record 1]]
    for {set first 0} {$first < $count} {incr first 8} {
        set beat 0
        for {set j 0} {$j < 8} {incr j} {
            set beat [expr {$beat | ([lindex $words [expr {$first + $j}]] << (16 * $j))}]
        }
        lappend resized $beat
    }
    return $resized
}

proc tile_slice {results tile} {
    global flag_lanes
    set per_tile [expr {4 * $flag_lanes}]
    lrange $results [expr {$tile * $per_tile}] [expr {$tile * $per_tile + $per_tile - 1}]
}

set tile_p [length_tile 0 0 0]
set tile_q [length_tile 1 1 0]
set tile_s [length_tile 2 0 1]
set tile_x [length_tile 3 1 0]
set rule [expr {([lindex $tile_x 0] >> 8) & 0xFFF}]
set length_scales [lrepeat [expr {16 * $flag_lanes}] 0x3F803F80]
lassign [engine::run [stream_beats [list $clean_record $tile_p $tile_q $tile_s]] \
    $flag_activations [lrange $length_scales 0 [expr {12 * $flag_lanes - 1}]] $flag_lanes] clean_results

set matched 0
set total 0
foreach {label stream_window size tlast expected marks} [list \
    "N = R + 1" skip [expr {$rule + 1}] last 0x10 {0 1 1 0} \
    "N = R + 8" skip [expr {$rule + 8}] last 0x10 {0 1 1 0} \
    "N = R + 13" skip [expr {$rule + 13}] last 0x10 {0 1 1 0} \
    "N = R - 1" skip [expr {$rule - 1}] last 0x10 {0 1 1 0} \
    "N = 0" skip 0 last 0x10 {0 1 1 0} \
    "wgt_tlast also on the header" skip $rule header 0x2 {0 1 1 1} \
    "wgt_tlast missing" skip $rule none 0x2 {0 1 1 1} \
    "N = R + 1, keep window" keep [expr {$rule + 1}] last 0x10 {} \
    "N = R - 1, keep window" keep [expr {$rule - 1}] last 0x10 {}] {
    incr total
    if {[catch {
        set record_x [resize $tile_x $size]
        set beats [stream_beats [list $clean_record $tile_p $record_x $tile_q $tile_s]]
        set first_x [expr {65 + [llength $tile_p]}]
        set last_x [expr {$first_x + [llength $record_x] - 1}]
        switch -- $tlast {
            header {
                lset beats $first_x [expr {[lindex $beats $first_x] | (1 << 128)}]
            }
            none {
                lset beats $last_x [expr {[lindex $beats $last_x] & ((1 << 128) - 1)}]
            }
        }
        lassign [engine::run $beats $flag_activations $length_scales $flag_lanes $stream_window] \
            results counts got unchecked open
        if {$got != $expected || $open != 0} {
            error [format "ERRORS 0x%X with 0x%X open, expected 0x%X" $got $open $expected]
        }
        if {$stream_window eq "keep"} {
            if {[tile_slice $results 0] ne [tile_slice $clean_results 0]} {
                error "tile P differs from the clean stream's"
            }
            if {[tile_slice $results 3] eq [tile_slice $clean_results 2]} {
                error "tile S equals the clean stream's, so the stream cannot tell the keep window"
            }
        } else {
            if {$unchecked ne $marks} {
                error "unchecked tiles $unchecked, expected $marks"
            }
            foreach tile {0 3} clean_tile {0 2} {
                if {[lindex $marks $tile] == 0 && [tile_slice $results $tile] ne [tile_slice $clean_results $clean_tile]} {
                    error "tile [lindex {P X Q S} $tile] differs from the clean stream's"
                }
            }
        }
    } message]} {
        fail "record length with $label: $message"
    } else {
        incr matched
    }
}

# a record of another type is dropped up to its wgt_tlast and sets
# record_type, and the stream stays in step
incr total
set junk {0x5 0x123456789ABCDEF0123456789ABCDEF2 0x2}
if {[catch {
    lassign [engine::run [stream_beats [list $clean_record $tile_p $junk $tile_q $tile_s]] \
        $flag_activations [lrange $length_scales 0 [expr {12 * $flag_lanes - 1}]] $flag_lanes] \
        results counts got unchecked open
    if {$got != 1 || $open != 0 || $unchecked ne {0 0 0}} {
        error [format "ERRORS 0x%X with 0x%X open and unchecked tiles %s, expected 0x1 and none" $got $open $unchecked]
    }
    if {$results ne $clean_results} {
        error "results differ from the clean stream's"
    }
} message]} {
    fail "record length with a record of type 5: $message"
} else {
    incr matched
}
puts "record length: $matched of $total streams match"

# register identity for each lane count
set matched 0
set total 0
foreach {lanes_value id param} {8 0x47454D56 0x48 7 0x47454D56 0x47 6 0x47454D56 0x46} {
    incr total
    lassign [engine::registers $lanes_value] got_id got_param
    if {$got_id == $id && $got_param == $param} {
        incr matched
    } else {
        fail [format "registers for %d lanes are ID 0x%08X PARAM 0x%08X, expected %s %s" \
            $lanes_value $got_id $got_param $id $param]
    }
}
puts "registers: $matched of $total identities match"

proc read_hex {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    if {![string match "// generated by *" [lindex $lines 0]]} {
        error "$file does not say how it was generated"
    }
    set words {}
    foreach line $lines {
        set line [string trim [regsub {//.*} $line {}]]
        if {$line eq {}} {
            continue
        }
        if {![regexp {^[0-9a-fA-F]+$} $line] || [scan $line %llx word] != 1} {
            error "$file: bad line '$line'"
        }
        lappend words $word
    }
    return $words
}

if {$selected eq {}} {
    foreach directory [lsort [glob -nocomplain -type d [file join $cases_dir *]]] {
        lappend selected [file tail $directory]
    }
}
if {$selected eq {}} {
    fail "no cases in $cases_dir"
}

foreach name $selected {
    set directory [file join $cases_dir $name]
    if {[catch {
        foreach stream {wgt act scl psum counts errors registers unchecked} {
            set $stream [read_hex [file join $directory $stream.hex]]
        }

        # flip one bit as the file is read, to see the check fail
        foreach flip $flips {
            if {![regexp {^([^/]+)/(wgt|act|scl|psum|counts|errors|registers|unchecked)\.hex:(\d+):(\d+)$} $flip -> flip_case stream word bit]} {
                error "bad -flip $flip"
            }
            if {$flip_case eq $name} {
                if {$word >= [llength [set $stream]]} {
                    error "-flip $flip: $stream.hex has [llength [set $stream]] words"
                }
                lset $stream $word [expr {[lindex [set $stream] $word] ^ (1 << $bit)}]
                puts "$name: flipped bit $bit of word $word of $stream.hex"
            }
        }

        if {[llength $counts] != 8} {
            error "counts.hex holds [llength $counts] words"
        }
        set lanes [expr {[lindex $counts 3] / (4 * max(1, [lindex $counts 4]))}]
        if {$lanes < 6 || $lanes > 8 || [lindex $counts 3] != 4 * $lanes * [lindex $counts 4]} {
            error "counts.hex gives no lane count between 6 and 8"
        }

        lassign [engine::run $wgt $act $scl $lanes $window] results expected_counts expected_errors \
            expected_unchecked open_errors
        set mismatches 0
        if {[llength $results] != [llength $psum]} {
            fail "$name: psum.hex holds [llength $psum] results, the streams give [llength $results]"
            incr mismatches
        }
        if {[llength $unchecked] != [lindex $counts 4]} {
            error "unchecked.hex holds [llength $unchecked] words for [lindex $counts 4] tiles"
        }
        foreach mark $unchecked {
            if {$mark ni {0 1}} {
                error "unchecked.hex holds $mark"
            }
        }
        if {$window eq "skip" && $expected_unchecked ne $unchecked} {
            fail "$name: the model leaves tiles [lsearch -all $expected_unchecked 1] open, unchecked.hex tiles [lsearch -all $unchecked 1]"
            incr mismatches
        }

        # results are compared on the tiles that unchecked.hex specifies, and
        # the others must carry data 0
        set per_tile [expr {4 * $lanes}]
        set index 0
        foreach got $results want $psum {
            set tile [expr {$index / $per_tile}]
            if {[lindex $unchecked $tile] == 1} {
                if {$want ne {} && ($want & 0xFFFFFFFF) != 0} {
                    if {$mismatches < 5} {
                        fail [format "%s: result %d of unchecked tile %d has data %08llx, not 0" $name $index $tile \
                            [expr {$want & 0xFFFFFFFF}]]
                    }
                    incr mismatches
                }
            } elseif {$got eq {} || $want eq {} || $got != $want} {
                if {$mismatches < 5} {
                    set got_text open
                    if {$got ne {}} {
                        set got_text [format %010llx $got]
                    }
                    set want_text missing
                    if {$want ne {}} {
                        set want_text [format %010llx $want]
                    }
                    fail "$name: result $index is $got_text, psum.hex has $want_text"
                }
                incr mismatches
            }
            incr index
        }

        # a case with a refill_count error must tell the keep window apart
        # on a tile that it specifies
        if {[lindex $errors 0] & 0x10} {
            lassign [engine::run $wgt $act $scl $lanes keep] keep_results
            set differ 0
            set index 0
            foreach got $keep_results want $psum {
                if {[lindex $unchecked [expr {$index / $per_tile}]] == 0 && $got ne {} && $want ne {} && $got != $want} {
                    incr differ
                }
                incr index
            }
            if {$differ == 0} {
                fail "$name: the keep window gives every specified result, so the case cannot tell it"
                incr mismatches
            }
        }

        set labels {wgt_beats act_beats scl_beats results tiles tile_beats table_records bank_loads}
        foreach label $labels got $expected_counts want $counts {
            if {$got != $want} {
                fail "$name: $label is $got, counts.hex has $want"
                incr mismatches
            }
        }
        if {[llength $errors] != 1} {
            error "errors.hex holds [llength $errors] words"
        }
        if {$open_errors != 0} {
            fail [format "%s: the streams leave ERRORS bits 0x%X open" $name $open_errors]
            incr mismatches
        }
        if {$expected_errors != [lindex $errors 0]} {
            fail [format "%s: ERRORS is 0x%X, errors.hex has 0x%X" $name $expected_errors [lindex $errors 0]]
            incr mismatches
        }
        if {[llength $registers] != 2} {
            error "registers.hex holds [llength $registers] words"
        }
        set param [lindex $registers 1]
        lassign [engine::registers $lanes] expected_id expected_param
        if {[lindex $registers 0] != $expected_id} {
            fail [format "%s: ID is 0x%08X, registers.hex has 0x%08X" $name $expected_id [lindex $registers 0]]
            incr mismatches
        }
        if {($param & 15) != $lanes} {
            fail [format "%s: PARAM LANES is %d, registers.hex has %d" $name $lanes [expr {$param & 15}]]
            incr mismatches
        }
        if {(($param >> 4) & 15) != (($expected_param >> 4) & 15)} {
            fail [format "%s: PARAM REVISION is %d, registers.hex has %d" $name \
                [expr {($expected_param >> 4) & 15}] [expr {($param >> 4) & 15}]]
            incr mismatches
        }
        if {$param >> 8} {
            fail [format "%s: PARAM bits 31:8 are 0, registers.hex has 0x%06X" $name [expr {$param >> 8}]]
            incr mismatches
        }
        set bits [expr {128.0 * [lindex $counts 5] / ([lindex $counts 4] * $lanes * 256)}]
        set state [expr {$mismatches == 0 ? "ok" : "$mismatches mismatches"}]
        puts [format "%s: %d tiles decoded, %d unchecked, %d results, %.3f bits per weight, %s" $name \
            [lindex $counts 4] [llength [lsearch -all $unchecked 1]] [llength $results] $bits $state]
    } message]} {
        fail "$name: $message"
    }
}

if {$failures} {
    puts "check FAILED ($failures)"
    exit 1
}
puts "check passed"

namespace eval engine {
    variable engine_id 0x47454D56
    variable revision 4
}

proc engine::int8 {value} {
    expr {$value >= 128 ? $value - 256 : $value}
}

# exact group sums by row, group and token
proc engine::group_sums {rows bank} {
    set tokens {}
    for {set token 0} {$token < 4} {incr token} {
        set column_values {}
        foreach word $bank {
            lappend column_values [int8 [expr {($word >> (8 * $token)) & 255}]]
        }
        lappend tokens $column_values
    }

    set sums {}
    foreach weights $rows {
        set row_sums {}
        for {set group 0} {$group < 8} {incr group} {
            set first [expr {32 * $group}]
            set last [expr {$first + 31}]
            set group_weights [lrange $weights $first $last]
            set group_sums {}
            foreach column_values $tokens {
                set sum 0
                foreach weight $group_weights value [lrange $column_values $first $last] {
                    incr sum [expr {$weight * $value}]
                }
                lappend group_sums $sum
            }
            lappend row_sums $group_sums
        }
        lappend sums $row_sums
    }
    return $sums
}

# result words of one tile, with scales indexed group * lanes + row
proc engine::tile_results {sums scales} {
    set lanes [llength $sums]
    set results {}
    for {set row 0} {$row < $lanes} {incr row} {
        for {set token 0} {$token < 4} {incr token} {
            set partial 0
            for {set group 0} {$group < 8} {incr group} {
                set scale [lindex $scales [expr {$group * $lanes + $row}]]
                set product [fp::fmul [lindex $sums $row $group $token] $scale]
                set partial [fp::fadd $partial $product]
            }
            set last [expr {$row == $lanes - 1 && $token == 3}]
            lappend results [expr {($last << 37) | ((($row << 2) | $token) << 32) | $partial}]
        }
    }
    return $results
}

# two scales a beat, the first in bits 15:0
proc engine::scale_beats {scales} {
    set beats {}
    foreach {low high} $scales {
        lappend beats [expr {$low | ($high << 16)}]
    }
    return $beats
}

proc engine::scale_values {beats} {
    set scales {}
    foreach beat $beats {
        lappend scales [expr {$beat & 0xFFFF}] [expr {$beat >> 16}]
    }
    return $scales
}

# table flags of one record, bit 0 for tensor 0 and bit 1 for tensor 1
proc engine::table_flags {words} {
    set flags 0
    foreach word $words {
        if {(($word >> 4) & 15) > 8} {
            set flags [expr {$flags | 1}]
        }
        if {(($word >> 20) & 15) > 8} {
            set flags [expr {$flags | 2}]
        }
    }
    return $flags
}

# error bits of a tile start, table_count (bit 3) on a flagged tensor
proc engine::tile_start_errors {flags tensor} {
    expr {(($flags >> $tensor) & 1) << 3}
}

# records of the weight stream as the engine reads them: a tile record by
# its N, a table record by its 65 beats, any other type up to its wgt_tlast
proc engine::records {weight_beats} {
    set beat_count [llength $weight_beats]
    set records {}
    set position 0
    while {$position < $beat_count} {
        set header [expr {[lindex $weight_beats $position] & ((1 << 128) - 1)}]
        set type [expr {$header & 15}]
        if {$type == 1} {
            set length 65
        } elseif {$type == 2} {
            set length [expr {2 + ((($header >> 8) & 0xFFF) + 7) / 8}]
        } else {
            set length 1
            while {$position + $length < $beat_count
                    && !([lindex $weight_beats [expr {$position + $length - 1}]] >> 128)} {
                incr length
            }
        }
        if {$position + $length > $beat_count} {
            error "beat $position: record runs past the end of the stream"
        }
        set beats {}
        set tlast_agrees 1
        for {set index 0} {$index < $length} {incr index} {
            set beat [lindex $weight_beats [expr {$position + $index}]]
            if {$type in {1 2} && ($beat >> 128) != ($index == $length - 1)} {
                set tlast_agrees 0
            }
            lappend beats [expr {$beat & ((1 << 128) - 1)}]
        }
        lappend records [dict create type $type position $position beats $beats tlast_agrees $tlast_agrees]
        incr position $length
    }
    return $records
}

# expected result words, counts and error bits from the three input streams.
# Results that the interface leaves open are empty elements of the result
# list, and the unchecked list holds 1 for each such tile in stream order.
# The open mask gives the ERRORS bits that the streams do not decide.
# window keep runs a faulty window that never skips a word: each tile starts
# on the first word that the tile before it left, and a short record takes
# the next record's words. It exists to show that a case can tell the two,
# so it gives the results of every tile that it can decode, marked or not.
proc engine::run {weight_beats activation_beats scale_beats lanes {window skip}} {
    if {$window ni {skip keep}} {
        error "window $window is neither skip nor keep"
    }
    set loads [expr {[llength $activation_beats] / 256}]
    if {$loads * 256 != [llength $activation_beats]} {
        error "activation stream is not a whole number of bank loads"
    }
    for {set index 0} {$index < [llength $activation_beats]} {incr index} {
        set beat [lindex $activation_beats $index]
        if {($beat >> 32) != ($index % 256 == 255)} {
            error "act_tlast wrong on activation beat $index"
        }
    }
    set records [records $weight_beats]

    # refill words of every tile record in stream order, for the keep window
    set stream_words {}
    if {$window eq "keep"} {
        foreach record $records {
            if {[dict get $record type] == 2} {
                set count [expr {([lindex [dict get $record beats] 0] >> 8) & 0xFFF}]
                lappend stream_words {*}[lrange [tans::record_words [dict get $record beats]] 0 $count-1]
            }
        }
    }
    set window_head 0

    set table_words {}
    set table_flags 0
    set errors 0
    set open 0
    set table_records 0
    set tiles 0
    set tile_beats 0
    set releases {0 0}
    set results {}
    set unchecked {}
    set scales_per_tile [expr {8 * $lanes}]

    # A wgt_tlast off the record's last beat leaves host and engine apart on
    # where records start, and only a core reset brings them back, so that
    # record's tile and every later one are unchecked. previous_bad marks
    # the tile after a record whose N is not R.
    set in_step 1
    set previous_bad 0
    foreach record $records {
        set type [dict get $record type]
        set position [dict get $record position]
        set beats [dict get $record beats]
        set header [lindex $beats 0]
        if {![dict get $record tlast_agrees]} {
            set errors [expr {$errors | 2}]
            set in_step 0
        }

        if {$type != 1 && $type != 2} {
            set errors [expr {$errors | 1}]
            continue
        }

        if {$type == 1} {
            if {$in_step && $header != 1} {
                error "beat $position: table header bits above the type set"
            }
            set table_words [tans::table_words [lrange $beats 1 end]]
            set table_flags [table_flags $table_words]
            incr table_records
            continue
        }

        if {$table_words eq {}} {
            error "beat $position: tile record before any table record"
        }
        if {$in_step} {
            tans::tile_header $header
        }
        set tensor [expr {($header >> 4) & 1}]
        set bank [expr {($header >> 5) & 1}]
        set release [expr {($header >> 6) & 1}]
        set count [expr {($header >> 8) & 0xFFF}]
        set tile_errors [tile_start_errors $table_flags $tensor]
        set errors [expr {$errors | $tile_errors}]

        # a tile reads the load that follows its bank's earlier releases
        set load [expr {$bank + 2 * [lindex $releases $bank]}]
        if {$load >= $loads} {
            error "tile $tiles waits for bank load $load, which never comes"
        }
        set words {}
        foreach beat [lrange $activation_beats [expr {256 * $load}] [expr {256 * $load + 255}]] {
            lappend words [expr {$beat & 0xFFFFFFFF}]
        }
        if {$release} {
            lset releases $bank [expr {[lindex $releases $bank] + 1}]
        }

        set first [expr {$tiles * $scales_per_tile / 2}]
        set last [expr {$first + $scales_per_tile / 2 - 1}]
        if {$last >= [llength $scale_beats]} {
            error "tile $tiles: scale stream ends early"
        }
        set scales [scale_values [lrange $scale_beats $first $last]]

        # the lanes take at most N words; the record's words that they do not
        # take are skipped, so the next tile starts on its own first word
        set entries {}
        foreach word $table_words {
            lappend entries [expr {($word >> (16 * $tensor)) & 0xFFFF}]
        }
        if {$window eq "skip"} {
            set refill [lrange [tans::record_words $beats] 0 $count-1]
        } else {
            set refill [lrange $stream_words $window_head end]
        }
        set replay [tans::replay $entries [lindex $beats 1] $refill $lanes]
        set requests [dict get $replay requests]
        incr window_head $requests

        # refill_count: a request that got no word, or words left after the
        # tile. A tile that reads a bit count above 8 leaves it open.
        set short [expr {$requests > $count}]
        if {[dict get $replay open] && !$short} {
            set open [expr {$open | 0x10}]
            set bad 1
        } elseif {$short || $requests != $count} {
            set errors [expr {$errors | 0x10}]
            set bad 1
        } else {
            set bad 0
        }

        set tile_unchecked [expr {$tile_errors != 0 || $bad || $previous_bad || !$in_step}]
        if {$tile_unchecked && ($window eq "skip" || [dict get $replay open])} {
            lappend results {*}[lrepeat [expr {4 * $lanes}] {}]
        } else {
            set rows [dict get $replay rows]
            lappend results {*}[tile_results [group_sums $rows $words] $scales]
        }
        lappend unchecked $tile_unchecked
        set previous_bad $bad
        incr tiles
        incr tile_beats [llength $beats]
    }
    if {[llength $scale_beats] != $tiles * $scales_per_tile / 2} {
        error "scale stream holds [llength $scale_beats] beats for $tiles tiles"
    }

    set counts [list [llength $weight_beats] [llength $activation_beats] [llength $scale_beats] \
        [llength $results] $tiles $tile_beats $table_records $loads]
    list $results $counts $errors $unchecked $open
}

# ID and PARAM, with LANES in bits 3:0 and REVISION in bits 7:4
proc engine::registers {lanes} {
    variable engine_id
    variable revision
    list $engine_id [expr {($revision << 4) | $lanes}]
}

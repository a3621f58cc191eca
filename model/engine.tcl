namespace eval engine {
    variable engine_id 0x47454D56
    variable revision 2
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

# expected result words, counts and error bits from the three input streams.
# A tile whose tensor is flagged has unspecified results, given as empty
# elements of the result list.
proc engine::run {weight_beats activation_beats scale_beats lanes} {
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

    set table_words {}
    set table_flags 0
    set errors 0
    set table_records 0
    set tiles 0
    set tile_beats 0
    set releases {0 0}
    set results {}
    set scales_per_tile [expr {8 * $lanes}]
    set beat_count [llength $weight_beats]

    set position 0
    while {$position < $beat_count} {
        set header [expr {[lindex $weight_beats $position] & ((1 << 128) - 1)}]
        set type [expr {$header & 15}]
        if {$type == 1} {
            set length 65
        } elseif {$type == 2} {
            set length [expr {2 + ((($header >> 8) & 0xFFF) + 7) / 8}]
        } else {
            error "beat $position: record type $type"
        }
        if {$position + $length > $beat_count} {
            error "beat $position: record runs past the end of the stream"
        }
        set record {}
        for {set index 0} {$index < $length} {incr index} {
            set beat [lindex $weight_beats [expr {$position + $index}]]
            if {($beat >> 128) != ($index == $length - 1)} {
                error "beat [expr {$position + $index}]: wgt_tlast wrong"
            }
            lappend record [expr {$beat & ((1 << 128) - 1)}]
        }

        if {$type == 1} {
            if {$header != 1} {
                error "beat $position: table header bits above the type set"
            }
            set table_words [tans::table_words [lrange $record 1 end]]
            set table_flags [table_flags $table_words]
            incr table_records
        } else {
            if {$table_words eq {}} {
                error "beat $position: tile record before any table record"
            }
            set fields [tans::tile_header $header]
            set tile_errors [tile_start_errors $table_flags [dict get $fields tensor]]
            set errors [expr {$errors | $tile_errors}]

            # a tile reads the load that follows its bank's earlier releases
            set bank [dict get $fields bank]
            set load [expr {$bank + 2 * [lindex $releases $bank]}]
            if {$load >= $loads} {
                error "tile $tiles waits for bank load $load, which never comes"
            }
            set words {}
            foreach beat [lrange $activation_beats [expr {256 * $load}] [expr {256 * $load + 255}]] {
                lappend words [expr {$beat & 0xFFFFFFFF}]
            }
            if {[dict get $fields release]} {
                lset releases $bank [expr {[lindex $releases $bank] + 1}]
            }

            set first [expr {$tiles * $scales_per_tile / 2}]
            set last [expr {$first + $scales_per_tile / 2 - 1}]
            if {$last >= [llength $scale_beats]} {
                error "tile $tiles: scale stream ends early"
            }
            set scales [scale_values [lrange $scale_beats $first $last]]

            if {$tile_errors} {
                lappend results {*}[lrepeat [expr {4 * $lanes}] {}]
            } else {
                set rows [tans::decode_tile $record $table_words $lanes]
                lappend results {*}[tile_results [group_sums $rows $words] $scales]
            }
            incr tiles
            incr tile_beats $length
        }
        incr position $length
    }
    if {[llength $scale_beats] != $tiles * $scales_per_tile / 2} {
        error "scale stream holds [llength $scale_beats] beats for $tiles tiles"
    }

    set counts [list $beat_count [llength $activation_beats] [llength $scale_beats] \
        [llength $results] $tiles $tile_beats $table_records $loads]
    list $results $counts $errors
}

# ID and PARAM, with LANES in bits 3:0 and REVISION in bits 7:4
proc engine::registers {lanes} {
    variable engine_id
    variable revision
    list $engine_id [expr {($revision << 4) | $lanes}]
}

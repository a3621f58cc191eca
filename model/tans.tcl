namespace eval tans {}

proc tans::symbol_value {code} {
    expr {$code >= 8 ? $code - 16 : $code}
}

# counts of a two-sided geometric distribution over -8..7 by 4-bit code,
# with ratio num/den per step above zero and num_neg/den_neg below
proc tans::geometric_counts {num den {num_neg {}} {den_neg {}}} {
    if {$num_neg eq {}} {
        set num_neg $num
        set den_neg $den
    }
    set scale [expr {1 << 20}]
    set weights {}
    for {set code 0} {$code < 16} {incr code} {
        set value [symbol_value $code]
        if {$value >= 0} {
            lappend weights [expr {$scale * $num ** $value / $den ** $value}]
        } else {
            lappend weights [expr {$scale * $num_neg ** -$value / $den_neg ** -$value}]
        }
    }
    set total [tcl::mathop::+ {*}$weights]

    set counts {}
    foreach weight $weights {
        lappend counts [expr {max(1, (512 * $weight + $total) / (2 * $total))}]
    }
    lset counts 0 [expr {[lindex $counts 0] + 256 - [tcl::mathop::+ {*}$counts]}]
    return $counts
}

proc tans::entropy {counts} {
    set bits 0.0
    foreach count $counts {
        if {$count > 0} {
            set p [expr {$count / 256.0}]
            set bits [expr {$bits - $p * log($p) / log(2)}]
        }
    }
    return $bits
}

proc tans::floor_log2 {value} {
    set result -1
    while {$value > 0} {
        set value [expr {$value >> 1}]
        incr result
    }
    return $result
}

# decode table entries (symbol 3:0, bit count 7:4, next-state base 15:8)
# and the encoder's state lists
proc tans::build_table {counts step} {
    if {[llength $counts] != 16 || [tcl::mathop::+ {*}$counts] != 256} {
        error "counts must be 16 values summing to 256"
    }
    if {$step % 2 == 0} {
        error "spread step $step is not odd"
    }

    # spread
    set symbols [lrepeat 256 {}]
    set position 0
    for {set code 0} {$code < 16} {incr code} {
        for {set i 0} {$i < [lindex $counts $code]} {incr i} {
            lset symbols $position $code
            set position [expr {($position + $step) & 255}]
        }
    }

    # entries in state order
    set next $counts
    set entries {}
    set states [lrepeat 16 {}]
    for {set state 0} {$state < 256} {incr state} {
        set code [lindex $symbols $state]
        set x [lindex $next $code]
        lset next $code [expr {$x + 1}]
        set bits [expr {8 - [floor_log2 $x]}]
        set base [expr {($x << $bits) - 256}]
        lappend entries [expr {$code | ($bits << 4) | ($base << 8)}]
        set list [lindex $states $code]
        lappend list $state
        lset states $code $list
    }
    dict create counts $counts entries $entries states $states
}

# state A takes even columns and state B odd ones. Encoding runs from
# column 255 down, and the bit chunks are then laid out in column order for
# the decoder to read forward, LSB first.
proc tans::encode_row {table weights} {
    set counts [dict get $table counts]
    set states [dict get $table states]
    set full {256 256}
    set chunks {}
    for {set column 255} {$column >= 0} {incr column -1} {
        set code [expr {[lindex $weights $column] & 15}]
        set count [lindex $counts $code]
        if {$count == 0} {
            error "weight [lindex $weights $column] has no table entry"
        }
        set half [expr {$column & 1}]
        set x [lindex $full $half]
        set bits 0
        while {($x >> $bits) >= 2 * $count} {
            incr bits
        }
        set value [expr {$x & ((1 << $bits) - 1)}]
        set previous [lindex $states $code [expr {($x >> $bits) - $count}]]
        lset full $half [expr {$previous + 256}]
        lappend chunks [list $bits $value]
    }

    set stream 0
    set length 0
    set bit_counts {}
    foreach chunk [lreverse $chunks] {
        lassign $chunk bits value
        set stream [expr {$stream | ($value << $length)}]
        incr length $bits
        lappend bit_counts $bits
    }
    list [expr {[lindex $full 0] - 256}] [expr {[lindex $full 1] - 256}] \
        $bit_counts $stream $length
}

# steps (0 to 255) at which a lane requests a refill word
proc tans::request_steps {bit_counts} {
    set held 0
    set requested 0
    set steps {}
    for {set step 0} {$step <= 256} {incr step} {
        set available [expr {$held + 16 * $requested}]
        set request [expr {$step <= 255 && $available < 24}]
        set used [expr {$step == 0 ? 0 : [lindex $bit_counts $step-1]}]
        if {$used > $available} {
            error "step $step needs $used bits with $available available"
        }
        set held [expr {$available - $used}]
        set requested $request
        if {$request} {
            lappend steps $step
        }
    }
    return $steps
}

# tile record beats (128-bit data words) for one weight row per lane
proc tans::tile_record {table rows tensor bank release} {
    set lanes [llength $rows]
    set state_beat 0
    set lane_words {}
    set lane_steps {}
    set lane 0
    foreach weights $rows {
        lassign [encode_row $table $weights] state_a state_b bit_counts stream length
        set state_beat [expr {$state_beat | (($state_a | ($state_b << 8)) << (16 * $lane))}]
        set words {}
        for {set offset 0} {$offset < $length} {incr offset 16} {
            lappend words [expr {($stream >> $offset) & 0xFFFF}]
        }
        set steps [request_steps $bit_counts]
        if {[llength $steps] < [llength $words]} {
            error "lane $lane requests fewer words than its stream holds"
        }
        lappend lane_words $words
        lappend lane_steps $steps
        incr lane
    }

    # grants go by step, then lane, and a lane whose stream has ended
    # receives zero words
    set granted {}
    set taken [lrepeat $lanes 0]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach step [lindex $lane_steps $lane] {
            lappend order [expr {$step * 16 + $lane}]
        }
    }
    foreach request [lsort -integer $order] {
        set lane [expr {$request & 15}]
        set index [lindex $taken $lane]
        set word [lindex $lane_words $lane $index]
        if {$word eq {}} {
            set word 0
        }
        lappend granted $word
        lset taken $lane [expr {$index + 1}]
    }
    set count [llength $granted]
    if {$count > 0xFFF} {
        error "tile record holds $count refill words"
    }

    set header [expr {2 | ($tensor << 4) | ($bank << 5) | ($release << 6) | ($count << 8)}]
    set beats [list $header $state_beat]
    for {set first 0} {$first < $count} {incr first 8} {
        set beat 0
        for {set j 0} {$j < 8} {incr j} {
            set word [lindex $granted [expr {$first + $j}]]
            if {$word ne {}} {
                set beat [expr {$beat | ($word << (16 * $j))}]
            }
        }
        lappend beats $beat
    }
    return $beats
}

# table record: tensor 0 in bits 15:0 and tensor 1 in bits 31:16 of each word
proc tans::table_record {table0 table1} {
    set words {}
    foreach low [dict get $table0 entries] high [dict get $table1 entries] {
        lappend words [expr {$low | ($high << 16)}]
    }
    set beats [list 1]
    for {set first 0} {$first < 256} {incr first 4} {
        set beat 0
        for {set j 0} {$j < 4} {incr j} {
            set beat [expr {$beat | ([lindex $words [expr {$first + $j}]] << (32 * $j))}]
        }
        lappend beats $beat
    }
    return $beats
}

# table words back from the 64 table beats of a record
proc tans::table_words {beats} {
    if {[llength $beats] != 64} {
        error "table record has [llength $beats] table beats"
    }
    set words {}
    foreach beat $beats {
        for {set j 0} {$j < 4} {incr j} {
            lappend words [expr {($beat >> (32 * $j)) & 0xFFFFFFFF}]
        }
    }
    return $words
}

proc tans::tile_header {header} {
    if {($header & 15) != 2} {
        error "header type [expr {$header & 15}] is not a tile record"
    }
    if {($header >> 20) != 0 || ($header & 0x80) != 0} {
        error "reserved header bits set"
    }
    dict create tensor [expr {($header >> 4) & 1}] bank [expr {($header >> 5) & 1}] \
        release [expr {($header >> 6) & 1}] words [expr {($header >> 8) & 0xFFF}]
}

# the refill rule replayed on one tile as the engine runs it: requests take
# the words in grant order, and a request beyond the last word gets no word.
# The lane is then fed a zero word, as a lane whose bit stream has ended,
# so the rule keeps its bit counts and the tile still takes its 257 steps.
# An entry with a bit count above 8 stops the replay, since neither the
# lane's weights nor its later requests are defined from there on.
proc tans::replay {entries state_beat words lanes} {
    set states {}
    set buffers {}
    set held {}
    set rows {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set pair [expr {($state_beat >> (16 * $lane)) & 0xFFFF}]
        lappend states [list [expr {$pair & 255}] [expr {$pair >> 8}]]
        lappend buffers 0
        lappend held 0
        lappend rows {}
    }

    # a word granted at one step is available from the next step on, so
    # the request test reads the count from before this step's decode
    set count [llength $words]
    set next 0
    set refused 0
    for {set step 0} {$step <= 256} {incr step} {
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set available [lindex $held $lane]
            set buffer [lindex $buffers $lane]
            if {$step >= 1} {
                set half [expr {($step - 1) & 1}]
                set entry [lindex $entries [lindex $states $lane $half]]
                set bits [expr {($entry >> 4) & 15}]
                if {$bits > 8} {
                    return [dict create rows {} requests $next refused $refused open 1 leftover {}]
                }
                if {$bits > $available} {
                    error "lane $lane step $step needs $bits bits with $available available"
                }
                set value [expr {$buffer & ((1 << $bits) - 1)}]
                set buffer [expr {$buffer >> $bits}]
                incr available -$bits
                lset states $lane $half [expr {(($entry >> 8) + $value) & 255}]
                set row [lindex $rows $lane]
                lappend row [symbol_value [expr {$entry & 15}]]
                lset rows $lane $row
            }
            if {$step <= 255 && [lindex $held $lane] < 24} {
                if {$next < $count} {
                    set buffer [expr {$buffer | ([lindex $words $next] << $available)}]
                } else {
                    incr refused
                }
                incr available 16
                incr next
            }
            lset buffers $lane $buffer
            lset held $lane $available
        }
    }
    dict create rows $rows requests $next refused $refused open 0 leftover $buffers
}

# refill words of a tile record's refill beats, padding included
proc tans::record_words {beats} {
    set words {}
    foreach beat [lrange $beats 2 end] {
        for {set j 0} {$j < 8} {incr j} {
            lappend words [expr {($beat >> (16 * $j)) & 0xFFFF}]
        }
    }
    return $words
}

# one weight row per lane from a record that the encoder wrote: the record
# must hold exactly the words that the rule grants, with zero padding
proc tans::decode_tile {beats table_words lanes} {
    set fields [tile_header [lindex $beats 0]]
    set count [dict get $fields words]
    set shift [expr {16 * [dict get $fields tensor]}]
    if {[llength $beats] != 2 + ($count + 7) / 8} {
        error "tile record has [llength $beats] beats for $count refill words"
    }

    set entries {}
    foreach word $table_words {
        lappend entries [expr {($word >> $shift) & 0xFFFF}]
    }

    set state_beat [lindex $beats 1]
    if {($state_beat >> (16 * $lanes)) != 0} {
        error "state beat bits above lane [expr {$lanes - 1}] set"
    }
    set words [record_words $beats]
    foreach word [lrange $words $count end] {
        if {$word != 0} {
            error "padding word of the last beat is not zero"
        }
    }

    set replay [replay $entries $state_beat [lrange $words 0 $count-1] $lanes]
    if {[dict get $replay open]} {
        error "tile reads a table entry with a bit count above 8"
    }
    if {[dict get $replay refused]} {
        error "record holds $count refill words, the rule requests [dict get $replay requests]"
    }
    if {[dict get $replay requests] != $count} {
        error "record holds $count refill words, the rule grants [dict get $replay requests]"
    }
    set lane 0
    foreach buffer [dict get $replay leftover] {
        if {$buffer != 0} {
            error "lane $lane ends with non-zero unused bits"
        }
        incr lane
    }
    dict get $replay rows
}

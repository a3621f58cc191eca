set model_dir [file dirname [file normalize [info script]]]
source [file join $model_dir fp.tcl]
source [file join $model_dir tans.tcl]
source [file join $model_dir engine.tcl]

set lanes 8
set out_dir [file join [file dirname $model_dir] tests cases]
set command "tclsh model/gen_cases.tcl"
foreach {option value} $argv {
    switch -- $option {
        -lanes {
            set lanes $value
            append command " -lanes $value"
        }
        -out {
            set out_dir $value
        }
        default {
            puts stderr "usage: tclsh model/gen_cases.tcl ?-lanes N? ?-out DIR?"
            exit 2
        }
    }
}
if {![string is integer -strict $lanes] || $lanes < 6 || $lanes > 8} {
    puts stderr "lanes must be 6, 7 or 8"
    exit 2
}

# xorshift32, so that cases do not depend on the host's rand
namespace eval random {
    variable state 1
}

proc random::seed {value} {
    variable state
    set state [expr {$value & 0xFFFFFFFF}]
    if {$state == 0} {
        set state 1
    }
}

proc random::next {} {
    variable state
    set x $state
    set x [expr {$x ^ (($x << 13) & 0xFFFFFFFF)}]
    set x [expr {$x ^ ($x >> 17)}]
    set x [expr {$x ^ (($x << 5) & 0xFFFFFFFF)}]
    set state $x
}

proc random::below {limit} {
    expr {([next] * $limit) >> 32}
}

proc random::shuffle {items} {
    for {set i [expr {[llength $items] - 1}]} {$i > 0} {incr i -1} {
        set j [below [expr {$i + 1}]]
        set item [lindex $items $i]
        lset items $i [lindex $items $j]
        lset items $j $item
    }
    return $items
}

# tables
set counts_t0 [tans::geometric_counts 8 25]
set counts_t1 [tans::geometric_counts 1 3 2 7]
set counts_r0 [tans::geometric_counts 1 3]
set counts_r1 [tans::geometric_counts 2 7 1 3]
set tables_main [list [tans::build_table $counts_t0 163] [tans::build_table $counts_t1 163]]
set tables_reload [list [tans::build_table $counts_r0 91] [tans::build_table $counts_r1 45]]

proc sampler {table} {
    set values {}
    set code 0
    foreach count [dict get $table counts] {
        lappend values {*}[lrepeat $count [tans::symbol_value $code]]
        incr code
    }
    return $values
}

proc random_row {table} {
    set values [sampler $table]
    set row {}
    for {set column 0} {$column < 256} {incr column} {
        lappend row [lindex $values [expr {[random::next] >> 24}]]
    }
    return $row
}

proc random_rows {table} {
    global lanes
    set rows {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend rows [random_row $table]
    }
    return $rows
}

proc random_bank {} {
    set words {}
    for {set column 0} {$column < 256} {incr column} {
        lappend words [random::next]
    }
    return $words
}

# normal BF16 between 2**-10 and 2**-2 in magnitude
proc ordinary_scale {} {
    set sign [random::below 2]
    set exponent [expr {127 - 10 + [random::below 8]}]
    expr {($sign << 15) | ($exponent << 7) | [random::below 128]}
}

proc ordinary_scales {} {
    global lanes
    set scales {}
    for {set i 0} {$i < 8 * $lanes} {incr i} {
        lappend scales [ordinary_scale]
    }
    return $scales
}

# case under construction
namespace eval case {
    variable name {}
    variable weight_beats {}
    variable activation_beats {}
    variable scale_beats {}
    variable results {}
    variable tables {}
    variable table_words {}
    variable table_flags 0
    variable errors 0
    variable tiles 0
    variable tile_beats 0
    variable table_records 0
    variable loads 0
    variable banks {}
    variable bank_free {1 1}
    variable unchecked {}
    variable after_bad 0
    variable bad_records {}
}

proc case::begin {case_name seed} {
    variable name $case_name
    variable weight_beats {}
    variable activation_beats {}
    variable scale_beats {}
    variable results {}
    variable tables {}
    variable table_words {}
    variable table_flags 0
    variable errors 0
    variable tiles 0
    variable tile_beats 0
    variable table_records 0
    variable loads 0
    variable banks {{} {}}
    variable bank_free {1 1}
    variable unchecked {}
    variable after_bad 0
    variable bad_records {}
    random::seed $seed
    fp::clear_events
}

proc case::add_record {beats} {
    variable weight_beats
    set last [expr {[llength $beats] - 1}]
    set index 0
    foreach beat $beats {
        lappend weight_beats [expr {(($index == $last) << 128) | $beat}]
        incr index
    }
}

proc case::table {table_pair} {
    variable tables $table_pair
    variable table_words
    variable table_flags
    variable table_records
    set beats [tans::table_record {*}$table_pair]
    set table_words [tans::table_words [lrange $beats 1 end]]
    set table_flags [engine::table_flags $table_words]
    add_record $beats
    incr table_records
}

proc case::load {bank words} {
    variable activation_beats
    variable loads
    variable banks
    variable bank_free
    if {$bank != $loads % 2} {
        error "load $loads goes to bank [expr {$loads % 2}], not $bank"
    }
    if {![lindex $bank_free $bank]} {
        error "bank $bank loaded again before its release"
    }
    set column 0
    foreach word $words {
        lappend activation_beats [expr {(($column == 255) << 32) | $word}]
        incr column
    }
    lset banks $bank $words
    lset bank_free $bank 0
    incr loads
}

proc case::tile {rows tensor bank release scales} {
    variable tables
    variable table_words
    variable tiles
    global lanes
    set beats [tans::tile_record [lindex $tables $tensor] $rows $tensor $bank $release]
    if {[tans::decode_tile $beats $table_words $lanes] ne $rows} {
        error "tile $tiles does not decode back to its weights"
    }
    add_tile $beats $rows $scales 0
}

# A tile on a region table (region_table below), with lane i's states A and
# B in the regions of pair i of regions. Its refill words are random, and
# R follows from the regions alone. A size of {offset K} or {words N} sends
# it with N refill words instead of R, the words past R random like the
# rest. Such a tile and the next have no specified results.
proc case::region_tile {regions tensor bank release scales {size {}}} {
    variable table_words
    variable tiles
    variable errors
    variable bad_records
    global lanes

    set state_beat 0
    set lane_steps {}
    set lane 0
    foreach pair $regions {
        set states {}
        foreach bits $pair {
            lappend states [expr {$bits == 0 ? [random::below 2] : (1 << $bits) + [random::below [expr {1 << $bits}]]}]
        }
        set state_beat [expr {$state_beat | (([lindex $states 0] | ([lindex $states 1] << 8)) << (16 * $lane))}]
        lappend lane_steps [tans::request_steps [::region_bit_counts $pair]]
        incr lane
    }
    set rule [tcl::mathop::+ {*}[lmap steps $lane_steps {llength $steps}]]

    lassign $size kind value
    switch -- $kind {
        {} {
            set count $rule
        }
        offset {
            set count [expr {$rule + $value}]
        }
        words {
            set count $value
        }
        default {
            error "record size $size is neither {offset K} nor {words N}"
        }
    }
    if {$count < 0 || $count > 0xFFF} {
        error "tile $tiles: size $size gives $count refill words"
    }
    set bad [expr {$count != $rule}]
    if {$size ne {} && !$bad} {
        error "tile $tiles: size $size leaves N equal to R"
    }

    set header [expr {2 | ($tensor << 4) | ($bank << 5) | ($release << 6) | ($count << 8)}]
    set beats [list $header $state_beat]
    set words {}
    for {set first 0} {$first < $count} {incr first 8} {
        set beat 0
        for {set j 0} {$j < 8} {incr j} {
            set word [expr {[random::next] & 0xFFFF}]
            lappend words $word
            set beat [expr {$beat | ($word << (16 * $j))}]
        }
        lappend beats $beat
    }
    set entries [lmap word $table_words {expr {($word >> (16 * $tensor)) & 0xFFFF}}]
    set replay [tans::replay $entries $state_beat [lrange $words 0 $count-1] $lanes]
    if {[dict get $replay requests] != $rule} {
        error "tile $tiles: the regions give $rule requests and the replay [dict get $replay requests]"
    }

    if {$bad} {
        set refused {}
        if {$count < $rule} {
            set order {}
            set lane 0
            foreach steps $lane_steps {
                foreach step $steps {
                    lappend order [expr {$step * 16 + $lane}]
                }
                incr lane
            }
            set request [lindex [lsort -integer $order] $count]
            set refused [list [expr {$request >> 4}] [expr {$request & 15}]]
        }
        lappend bad_records [list $tiles $rule $count $refused]
        set errors [expr {$errors | 0x10}]
    }
    add_tile $beats [dict get $replay rows] $scales $bad
}

# bookkeeping of a tile record. A bad record and the tile after it have no
# specified results: psum.hex gives them data 0 and unchecked.hex a 1.
proc case::add_tile {beats rows scales bad} {
    variable table_flags
    variable errors
    variable banks
    variable bank_free
    variable scale_beats
    variable results
    variable tiles
    variable tile_beats
    variable unchecked
    variable after_bad

    set header [lindex $beats 0]
    set tensor [expr {($header >> 4) & 1}]
    set bank [expr {($header >> 5) & 1}]
    if {[lindex $bank_free $bank]} {
        error "tile $tiles names bank $bank, which holds no load"
    }
    add_record $beats
    set errors [expr {$errors | [engine::tile_start_errors $table_flags $tensor]}]
    lappend scale_beats {*}[engine::scale_beats $scales]
    if {$bad || $after_bad} {
        lappend results {*}[unspecified_results]
        lappend unchecked 1
    } else {
        lappend results {*}[engine::tile_results [engine::group_sums $rows [lindex $banks $bank]] $scales]
        lappend unchecked 0
    }
    set after_bad $bad
    if {($header >> 6) & 1} {
        lset bank_free $bank 1
    }
    incr tiles
    incr tile_beats [llength $beats]
    return $beats
}

# result words of a tile with row, token and last bit only
proc case::unspecified_results {} {
    global lanes
    set results {}
    for {set row 0} {$row < $lanes} {incr row} {
        for {set token 0} {$token < 4} {incr token} {
            set last [expr {$row == $lanes - 1 && $token == 3}]
            lappend results [expr {($last << 37) | ((($row << 2) | $token) << 32)}]
        }
    }
    return $results
}

proc case::write_hex {file width words} {
    global command
    set channel [open $file w]
    puts $channel "// generated by $command"
    foreach word $words {
        puts $channel [format %0*llx $width $word]
    }
    close $channel
}

proc case::finish {} {
    variable name
    variable weight_beats
    variable activation_beats
    variable scale_beats
    variable results
    variable tiles
    variable tile_beats
    variable table_records
    variable loads
    variable errors
    variable unchecked
    variable bad_records
    global out_dir lanes

    set directory [file join $out_dir $name]
    file mkdir $directory
    set counts [list [llength $weight_beats] [llength $activation_beats] [llength $scale_beats] \
        [llength $results] $tiles $tile_beats $table_records $loads]
    write_hex [file join $directory wgt.hex] 33 $weight_beats
    write_hex [file join $directory act.hex] 9 $activation_beats
    write_hex [file join $directory scl.hex] 8 $scale_beats
    write_hex [file join $directory psum.hex] 10 $results
    write_hex [file join $directory counts.hex] 8 $counts
    write_hex [file join $directory errors.hex] 8 [list $errors]
    write_hex [file join $directory registers.hex] 8 [engine::registers $lanes]
    write_hex [file join $directory unchecked.hex] 1 $unchecked

    set bits [expr {128.0 * $tile_beats / ($tiles * $lanes * 256)}]
    puts [format "%-12s %3d tiles %5d tile beats %6.3f bits per weight  (wgt %d, act %d, scl %d, psum %d)" \
        $name $tiles $tile_beats $bits [llength $weight_beats] [llength $activation_beats] \
        [llength $scale_beats] [llength $results]]
    foreach bad $bad_records {
        lassign $bad tile rule count refused
        set line [format "%-12s tile %d: R %d, N %d, %d refill beats" $name $tile $rule $count [expr {($count + 7) / 8}]]
        if {$refused ne {}} {
            append line [format ", first refused request at step %d from lane %d" {*}$refused]
        }
        puts $line
    }
}

set started [clock milliseconds]
puts [format "tensor entropy: main %.3f %.3f, reload %.3f %.3f bits" \
    [tans::entropy $counts_t0] [tans::entropy $counts_t1] \
    [tans::entropy $counts_r0] [tans::entropy $counts_r1]]

# workload
# layer 1 has 3 blocks of 30 tiles on tensor 0 and layer 2 has 2 blocks of
# 45 tiles on tensor 1. A bank is loaded again once the block two before
# has released it.
case::begin workload 0x5EED0001
case::table $tables_main
set blocks {}
foreach {tensor block_count tiles_per_block} {0 3 30 1 2 45} {
    for {set block 0} {$block < $block_count} {incr block} {
        lappend blocks [list $tensor $tiles_per_block]
    }
}
set block_loads 0
for {set block 0} {$block < [llength $blocks]} {incr block} {
    while {$block_loads < min($block + 2, [llength $blocks])} {
        case::load [expr {$block_loads % 2}] [random_bank]
        incr block_loads
    }
    lassign [lindex $blocks $block] tensor tiles_per_block
    for {set tile 0} {$tile < $tiles_per_block} {incr tile} {
        set release [expr {$tile == $tiles_per_block - 1}]
        case::tile [random_rows [lindex $tables_main $tensor]] $tensor [expr {$block % 2}] \
            $release [ordinary_scales]
    }
}
case::finish

# basic
# group 0 of bank 0 and group 7 of bank 1 carry -128 and 127 on every
# column for some tokens, and rows of -8 or 7 meet them there
proc extreme_bank {group pattern} {
    set words [random_bank]
    for {set column [expr {32 * $group}]} {$column < 32 * $group + 32} {incr column} {
        set word [lindex $words $column]
        set token 0
        foreach value $pattern {
            if {$value ne "x"} {
                set mask [expr {0xFF << (8 * $token)}]
                set word [expr {($word & ~$mask & 0xFFFFFFFF) | (($value & 255) << (8 * $token))}]
            }
            incr token
        }
        lset words $column $word
    }
    return $words
}

proc set_group {rows lane group values} {
    set row [lindex $rows $lane]
    for {set i 0} {$i < 32} {incr i} {
        lset row [expr {32 * $group + $i}] [lindex $values [expr {$i % [llength $values]}]]
    }
    lset rows $lane $row
    return $rows
}

proc unit_group_scales {scales group} {
    global lanes
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lset scales [expr {$group * $lanes + $lane}] 0x3F80
    }
    return $scales
}

case::begin basic 0x5EED0002
case::table $tables_main
case::load 0 [extreme_bank 0 {-128 127 -128 x}]
case::load 1 [extreme_bank 7 {-128 127 127 -128}]
foreach {tensor bank release group lane_values} {
    0 0 0 0 {0 -8 1 7 2 {-8 7} 5 0}
    1 1 0 7 {5 -8 4 7 3 {7 -8}}
    1 0 1 0 {3 -8 4 -1 5 7}
    0 1 1 7 {0 -8 1 -8 2 7 3 0}
} {
    set rows [random_rows [lindex $tables_main $tensor]]
    foreach {lane values} $lane_values {
        if {$lane < $lanes} {
            set rows [set_group $rows $lane $group $values]
        }
    }
    set scales [unit_group_scales [ordinary_scales] $group]
    case::tile $rows $tensor $bank $release $scales
}
case::finish

# reload
# both banks and both tables change after the second tile, and half of
# the new bank words keep only some of the old 1 bits
proc reload_bank {old} {
    set words {}
    set column 0
    foreach word $old {
        if {$column % 2 == 0} {
            set new [expr {$word & [random::next]}]
            if {$new == $word} {
                set new [expr {$word & ($word - 1)}]
            }
        } else {
            set new [random::next]
        }
        if {$new == $word} {
            set new [expr {$word ^ 0x80000000}]
        }
        lappend words $new
        incr column
    }
    return $words
}

proc first_weights {beats table_words tensor} {
    global lanes
    set shift [expr {16 * $tensor}]
    set state_beat [lindex $beats 1]
    set weights {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set state [expr {($state_beat >> (16 * $lane)) & 255}]
        lappend weights [expr {([lindex $table_words $state] >> $shift) & 15}]
    }
    return $weights
}

case::begin reload 0x5EED0003
case::table $tables_main
set old_table_words $case::table_words
set old_banks {}
foreach bank {0 1} {
    set words [random_bank]
    lappend old_banks $words
    case::load $bank $words
}
case::tile [random_rows [lindex $tables_main 0]] 0 0 1 [ordinary_scales]
case::tile [random_rows [lindex $tables_main 1]] 1 1 1 [ordinary_scales]
case::table $tables_reload
foreach bank {0 1} {
    set tensor $bank
    case::load $bank [reload_bank [lindex $old_banks $bank]]
    set beats [case::tile [random_rows [lindex $tables_reload $tensor]] $tensor $bank 1 [ordinary_scales]]
    if {[first_weights $beats $old_table_words $tensor] eq [first_weights $beats $case::table_words $tensor]} {
        error "reload: the new tables leave the first weights of tile [expr {$case::tiles - 1}] unchanged"
    }
}
case::finish

# fpspecial
# tokens 0 to 2 carry +1, -1 and 0 on every column, and token 3 repeats
# one random group pattern. Group sums are then the sum of the group's
# weights, its negation, zero, and equal for groups with equal weights.
proc designed_group {sum} {
    set weights [lrepeat 32 0]
    set positions {}
    for {set i 0} {$i < 32} {incr i} {
        lappend positions $i
    }
    set positions [random::shuffle $positions]
    set sign [expr {$sum < 0 ? -1 : 1}]
    foreach position [lrange $positions 0 [expr {abs($sum) - 1}]] {
        lset weights $position $sign
    }
    foreach {left right} [lrange $positions [expr {abs($sum)}] [expr {abs($sum) + 7}]] {
        if {$right eq {}} {
            break
        }
        set step [expr {1 + [random::below 7]}]
        lset weights $left $step
        lset weights $right [expr {-$step}]
    }
    return $weights
}

proc special_bank {} {
    set pattern {}
    for {set i 0} {$i < 32} {incr i} {
        lappend pattern [random::below 256]
    }
    set words {}
    for {set column 0} {$column < 256} {incr column} {
        lappend words [expr {0x01 | (0xFF << 8) | ([lindex $pattern [expr {$column % 32}]] << 24)}]
    }
    return $words
}

proc special_tile {specification} {
    global lanes
    set rows {}
    set scales [lrepeat [expr {8 * $lanes}] 0]
    set lane 0
    foreach row_specification [lrange $specification 0 [expr {$lanes - 1}]] {
        set row {}
        set group 0
        foreach {scale sum} $row_specification {
            if {$scale eq "ordinary"} {
                set scale [ordinary_scale]
            }
            if {$sum eq "same"} {
                lappend row {*}[lrange $row end-31 end]
            } else {
                if {$sum eq "any"} {
                    set sum [expr {[random::below 41] - 20}]
                }
                lappend row {*}[designed_group $sum]
            }
            lset scales [expr {$group * $lanes + $lane}] $scale
            incr group
        }
        lappend rows $row
        incr lane
    }
    list $rows $scales
}

# one row per line: infinities, opposite infinities, NaN encodings, largest
# finite, cancellation, flush to -0 then -0 + -0, subnormals, rounding
set special_a {
    {0x7F80 32  0x3F80 5  0x3F80 -3  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1}
    {0x7F80 32  0xFF80 32  0x3F80 2  0x3F80 2  0x3F80 2  0x3F80 2  0x3F80 2  0x3F80 2}
    {0x3F80 7  0x4000 -3  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1  0x7F81 1}
    {0x7F7F 1  0x7F7F 1  0x3F80 0  0x3F80 0  0x3F80 0  0x3F80 0  0x3F80 0  0x3F80 0}
    {0x3FC0 9  0xBFC0 same  0x0000 4  0x8000 -4  0x0000 0  0x8000 0  0x8000 3  0x0000 -2}
    {0x0081 -1  0x0080 1  0x8000 2  0x8001 0  0x8000 5  0x8000 1  0x8000 0  0x8000 7}
    {0x0080 1  0x0040 1  0x8001 3  0x807F -1  0x0000 2  0x3F80 0  0x0001 0  0x8040 0}
    {ordinary any  ordinary any  ordinary any  ordinary any  ordinary any  ordinary any  ordinary any  ordinary any}
}
set special_b {
    {0xFF80 -5  ordinary any  ordinary any  ordinary any  ordinary any  ordinary any  ordinary any  ordinary any}
    {0x3F80 3  0xFFC0 1  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1}
    {0x3F80 1  0x3F80 1  0x3F80 1  0x7FFF 0  0x3F80 1  0x3F80 1  0x3F80 1  0xFF81 1}
    {0x7F7F 32  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1  0x3F80 1}
    {0x4700 11  0xC700 same  0x4000 0  0xC000 0  0x3F80 0  0xBF80 0  0x0000 5  0x8000 5}
    {0x8000 4  0x8081 1  0x0080 1  0x0000 -3  0x8000 0  0xFF7F 0  0x8000 6  0x8080 0}
    {0xFF7F 1  0xFF7F 1  0x3F80 5  0x3F80 5  0x3F80 5  0x3F80 5  0x3F80 5  0x3F80 5}
    {0x4B80 1  0x3F80 1  0x3F80 1  0x4000 1  0x3F80 1  0x3F80 0  0x3F80 0  0x3F80 0}
}

case::begin fpspecial 0x5EED0004
case::table $tables_main
case::load 0 [special_bank]
case::load 1 [special_bank]
set bank 0
foreach specification [list $special_a $special_b] {
    lassign [special_tile $specification] rows scales
    case::tile $rows 0 $bank 1 $scales
    incr bank
}
set missing {}
foreach event {inf_times_zero inf_minus_inf exact_cancel negative_zeros product_overflow
        sum_overflow sum_flushed nan_scale subnormal_scale} {
    if {![info exists fp::events($event)]} {
        lappend missing $event
    }
}
set values {}
foreach result $case::results {
    dict incr values [format %08X [expr {$result & 0xFFFFFFFF}]]
}
foreach value {7FC00000 7F800000 FF800000 00000000 80000000} {
    if {![dict exists $values $value]} {
        lappend missing $value
    }
}
if {$missing ne {}} {
    error "fpspecial: results lack $missing"
}
case::finish

# short
case::begin short 0x5EED0005
case::table $tables_main
case::load 0 [random_bank]
case::tile [random_rows [lindex $tables_main 0]] 0 0 1 [ordinary_scales]
case::finish

# refill
# Tensor 0 has power-of-two counts only, so every symbol has a fixed bit
# count (2 to 6) and the rows set each lane's request steps directly.
# Tensor 1 gives symbol 0 a count of 163, so 70 of its entries take no bits
# and lanes hold exactly 24 bits at some steps.
set counts_fixed {64 32 16 16 8 8 8 8 4 4 8 8 8 16 16 32}
set counts_peaked [tans::geometric_counts 1 5]
set tables_refill [list [tans::build_table $counts_fixed 163] [tans::build_table $counts_peaked 91]]

proc lane_requests {table row} {
    lassign [tans::encode_row $table $row] state_a state_b bit_counts
    tans::request_steps $bit_counts
}

# requests of every step (0 to 255) over all lanes
proc step_requests {table rows} {
    set counts [lrepeat 256 0]
    foreach row $rows {
        foreach step [lane_requests $table $row] {
            lset counts $step [expr {[lindex $counts $step] + 1}]
        }
    }
    return $counts
}

# steps that start with exactly 24 bits after a step that took none
proc exact_steps {bit_counts} {
    set held 0
    set requested 0
    set steps {}
    for {set step 0} {$step <= 255} {incr step} {
        set available [expr {$held + 16 * $requested}]
        if {$step >= 2 && $available == 24 && [lindex $bit_counts $step-2] == 0} {
            lappend steps $step
        }
        set used [expr {$step == 0 ? 0 : [lindex $bit_counts $step-1]}]
        set held [expr {$available - $used}]
        set requested [expr {$available < 24}]
    }
    return $steps
}

proc late_steps {steps} {
    lsearch -all -inline -regexp $steps {^25[45]$}
}

# Rows whose record ends with requests from five lanes at step 254 and from
# the lanes in last_lanes at step 255, with N one above a multiple of 8, so
# that the last beat holds a single word.
proc ending_rows {table last_lanes} {
    global lanes
    set classes {}
    set early 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {$lane in $last_lanes} {
            lappend classes {255}
        } elseif {$early < 5} {
            lappend classes {254}
            incr early
        } else {
            lappend classes {}
        }
    }
    set rows {}
    set words {}
    foreach class $classes {
        while 1 {
            set row [random_row $table]
            set steps [lane_requests $table $row]
            if {[late_steps $steps] eq $class} {
                break
            }
        }
        lappend rows $row
        lappend words [llength $steps]
    }
    set lane 0
    while {[tcl::mathop::+ {*}$words] % 8 != 1} {
        set class [lindex $classes $lane]
        set row [random_row $table]
        set steps [lane_requests $table $row]
        if {[late_steps $steps] eq $class} {
            lset rows $lane $row
            lset words $lane [llength $steps]
        }
        set lane [expr {($lane + 1) % $lanes}]
    }
    return $rows
}

case::begin refill 0x5EED0006
case::table $tables_refill
case::load 0 [random_bank]
case::load 1 [random_bank]

# Tile 0 is sent a beat at a time by the testbench. It has a step with three
# requests that leaves 7 words in the window when the stream stops 10 words
# past the words granted before it.
while 1 {
    set rows [random_rows [lindex $tables_refill 0]]
    set counts [step_requests [lindex $tables_refill 0] $rows]
    set total [tcl::mathop::+ {*}$counts]
    set granted 0
    set found 0
    foreach count $counts {
        if {$count == 3 && $granted % 8 == 6 && $total - $granted >= 11} {
            set found 1
        }
        incr granted $count
    }
    if {$found} {
        break
    }
}
case::tile $rows 0 0 0 [ordinary_scales]

# endings of five requests then one or three, each followed by a tile
set endings {{3} {0} {5}}
if {$lanes == 8} {
    set endings {{3} {0 6 7} {5}}
}
foreach last_lanes $endings {
    case::tile [ending_rows [lindex $tables_refill 0] $last_lanes] 0 0 0 [ordinary_scales]
}

# tensor 1 tiles, in which every lane starts some step with exactly 24 bits
# after a step that took none
set exact_lanes {}
for {set tile 0} {$tile < 3} {incr tile} {
    set rows [random_rows [lindex $tables_refill 1]]
    set lane 0
    foreach row $rows {
        lassign [tans::encode_row [lindex $tables_refill 1] $row] state_a state_b bit_counts
        if {[exact_steps $bit_counts] ne {} && $lane ni $exact_lanes} {
            lappend exact_lanes $lane
        }
        incr lane
    }
    case::tile $rows 1 [expr {$tile > 0}] [expr {$tile == 0}] [ordinary_scales]
}
if {[llength $exact_lanes] != $lanes} {
    error "refill: lanes [lsort $exact_lanes] alone start a step with exactly 24 bits"
}
case::tile [random_rows [lindex $tables_refill 0]] 0 1 1 [ordinary_scales]
case::finish

# records of the wrong length
# Each case is tile A, the bad record X, tile B after it, then tiles C and
# D, all on one bank load. X and B decode with tensor 1, a region table, so
# their requests follow from their start states whatever words they read.
# A window that starts B on the wrong word therefore starts C on the wrong
# word too, and C's results show it.

# State x takes c = floor(log2 x) bits and moves within its region, the
# states 2**c to 2**(c+1) - 1. States 0 and 1 take none and stay. Symbols
# are random.
proc region_table {} {
    set entries {}
    for {set state 0} {$state < 256} {incr state} {
        set bits [expr {$state < 2 ? 0 : [tans::floor_log2 $state]}]
        set base [expr {$state < 2 ? $state : 1 << $bits}]
        lappend entries [expr {[random::below 16] | ($bits << 4) | ($base << 8)}]
    }
    dict create entries $entries
}

proc region_bit_counts {pair} {
    lassign $pair bits_a bits_b
    set bit_counts {}
    for {set column 0} {$column < 256} {incr column 2} {
        lappend bit_counts $bits_a $bits_b
    }
    return $bit_counts
}

# One region pair per lane, with R mod 8 equal to the residue (any where it
# is empty). A pair whose regions sum to 8 or more makes 1 request modulo 8
# and a lighter one 2, so the residue sets the number of heavy lanes. With
# ending 255 the last lane requests at step 255, the last requesting step,
# so that the record's last request falls there.
proc region_pairs {residue ending} {
    global lanes
    set light {}
    set heavy {}
    set light_255 {}
    for {set bits_a 0} {$bits_a < 8} {incr bits_a} {
        for {set bits_b 0} {$bits_b < 8} {incr bits_b} {
            set pair [list $bits_a $bits_b]
            if {$bits_a + $bits_b >= 8} {
                lappend heavy $pair
            } else {
                lappend light $pair
                if {[lindex [tans::request_steps [region_bit_counts $pair]] end] == 255} {
                    lappend light_255 $pair
                }
            }
        }
    }

    if {$residue eq {}} {
        set heavy_lanes [random::below [expr {$lanes + 1}]]
    } else {
        set heavy_lanes [expr {(2 * $lanes - $residue) % 8}]
    }
    if {$heavy_lanes > $lanes - ($ending == 255)} {
        error "residue $residue needs $heavy_lanes heavy lanes of $lanes"
    }
    set kinds [random::shuffle [concat [lrepeat $heavy_lanes heavy] [lrepeat [expr {$lanes - $heavy_lanes}] light]]]
    if {$ending == 255} {
        set light_lane [lsearch -exact $kinds light]
        lset kinds $light_lane [lindex $kinds end]
        lset kinds end light_255
    }

    set pairs {}
    set requests 0
    set last_step 0
    foreach kind $kinds {
        set choices [set $kind]
        set pair [lindex $choices [random::below [llength $choices]]]
        lappend pairs $pair
        set steps [tans::request_steps [region_bit_counts $pair]]
        incr requests [llength $steps]
        set last_step [expr {max($last_step, [lindex $steps end])}]
    }
    if {$residue ne {} && $requests % 8 != $residue} {
        error "region pairs $pairs give $requests requests, not $residue modulo 8"
    }
    if {$ending == 255 && $last_step != 255} {
        error "region pairs $pairs make their last request at step $last_step"
    }
    return $pairs
}

# Each bad record is {residue ending size}: R mod 8, 255 where the last
# request must fall at step 255, and the size given to case::region_tile.
# With tensor0_after set, a table record of that tensor 0 and a new region
# table follows the bad records, and B, C and D use it.
proc drop_case {name seed bad_records {tensor0_after {}}} {
    global tables_main
    case::begin $name $seed
    case::table [list [lindex $tables_main 0] [region_table]]
    case::load 0 [random_bank]
    case::tile [random_rows [lindex $tables_main 0]] 0 0 0 [ordinary_scales]
    foreach bad $bad_records {
        lassign $bad residue ending size
        case::region_tile [region_pairs $residue $ending] 1 0 0 [ordinary_scales] $size
    }
    set tensor0 [lindex $tables_main 0]
    if {$tensor0_after ne {}} {
        set tensor0 $tensor0_after
        case::table [list $tensor0 [region_table]]
    }
    case::region_tile [region_pairs {} {}] 1 0 0 [ordinary_scales]
    case::tile [random_rows $tensor0] 0 0 0 [ordinary_scales]
    case::tile [random_rows $tensor0] 0 0 1 [ordinary_scales]
    case::finish
}

drop_case drop_plus1 0x5EED0007 {{0 {} {offset 1}}}
drop_case drop_plus7 0x5EED0008 {{1 {} {offset 7}}}
drop_case drop_plus9 0x5EED0009 {{4 {} {offset 9}}}
drop_case drop_plus24 0x5EED000A {{0 {} {offset 24}}}
drop_case drop_plus25 0x5EED000B {{7 {} {offset 25}}}
drop_case drop_plus40 0x5EED000C {{3 {} {offset 40}}}
drop_case drop_2100 0x5EED000D {{{} {} {words 2100}}}
drop_case drop_4095 0x5EED000E {{{} {} {words 4095}}}
drop_case short_minus1 0x5EED000F {{0 255 {offset -1}}}
drop_case short_zero 0x5EED0010 {{6 {} {words 0}}}
drop_case drop_twice 0x5EED0011 {{6 {} {offset 9}} {3 {} {offset -1}}}
drop_case drop_table 0x5EED0012 {{2 {} {offset 25}}} [lindex $tables_reload 0]

puts [format "generated in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

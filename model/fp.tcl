namespace eval fp {
    variable nan 0x7FC00000
    variable events
    array set events {}
}

proc fp::note {name} {
    variable events
    incr events($name)
}

proc fp::clear_events {} {
    variable events
    array unset events
    array set events {}
}

proc fp::bit_length {value} {
    string length [format %llb $value]
}

proc fp::zero {sign} {
    expr {$sign << 31}
}

proc fp::infinity {sign} {
    expr {($sign << 31) | 0x7F800000}
}

# magnitude * 2**exponent rounded to FP32, nearest even
# the arithmetic stays in integers because Tcl's conversion to single
# precision turns an overflow into the largest finite value
proc fp::pack {sign magnitude exponent} {
    set length [bit_length $magnitude]

    # the flush test is on the exact value, before rounding
    if {$length + $exponent <= -126} {
        return [zero $sign]
    }

    set shift [expr {$length - 24}]
    if {$shift > 0} {
        set kept [expr {$magnitude >> $shift}]
        set rest [expr {$magnitude & ((1 << $shift) - 1)}]
        set half [expr {1 << ($shift - 1)}]
        if {$rest > $half || ($rest == $half && ($kept & 1))} {
            incr kept
            if {$kept == (1 << 24)} {
                set kept [expr {1 << 23}]
                incr shift
            }
        }
    } else {
        set kept [expr {$magnitude << -$shift}]
    }

    set biased [expr {$exponent + $shift + 23 + 127}]
    if {$biased >= 255} {
        return [infinity $sign]
    }
    expr {($sign << 31) | ($biased << 23) | ($kept - (1 << 23))}
}

# product of an exact integer group sum and a BF16 scale
proc fp::fmul {sum scale} {
    variable nan
    set scale_sign [expr {($scale >> 15) & 1}]
    set scale_exponent [expr {($scale >> 7) & 0xFF}]
    set scale_fraction [expr {$scale & 0x7F}]
    set sign [expr {$scale_sign ^ ($sum < 0)}]

    if {$scale_exponent == 255} {
        if {$scale_fraction != 0} {
            note nan_scale
            return $nan
        }
        if {$sum == 0} {
            note inf_times_zero
            return $nan
        }
        return [infinity $sign]
    }
    if {$scale_exponent == 0 && $scale_fraction != 0} {
        note subnormal_scale
    }
    if {$scale_exponent == 0 || $sum == 0} {
        return [zero $sign]
    }

    set magnitude [expr {abs($sum) * (128 + $scale_fraction)}]
    set result [pack $sign $magnitude [expr {$scale_exponent - 134}]]
    if {($result & 0x7FFFFFFF) == 0x7F800000} {
        note product_overflow
    }
    return $result
}

proc fp::unpack32 {value} {
    set sign [expr {($value >> 31) & 1}]
    set exponent [expr {($value >> 23) & 0xFF}]
    set fraction [expr {$value & 0x7FFFFF}]
    if {$exponent == 255} {
        if {$fraction != 0} {
            return [list nan $sign 0 0]
        }
        return [list inf $sign 0 0]
    }
    if {$exponent == 0} {
        return [list zero $sign 0 0]
    }
    list finite $sign [expr {$fraction | (1 << 23)}] [expr {$exponent - 150}]
}

# FP32 addition of two partial sums or products
proc fp::fadd {left right} {
    variable nan
    lassign [unpack32 $left] left_class left_sign left_magnitude left_exponent
    lassign [unpack32 $right] right_class right_sign right_magnitude right_exponent

    if {$left_class eq "nan" || $right_class eq "nan"} {
        return $nan
    }
    if {$left_class eq "inf" && $right_class eq "inf"} {
        if {$left_sign != $right_sign} {
            note inf_minus_inf
            return $nan
        }
        return [infinity $left_sign]
    }
    if {$left_class eq "inf"} {
        return [infinity $left_sign]
    }
    if {$right_class eq "inf"} {
        return [infinity $right_sign]
    }
    if {$left_class eq "zero" && $right_class eq "zero"} {
        if {$left_sign && $right_sign} {
            note negative_zeros
        }
        return [zero [expr {$left_sign & $right_sign}]]
    }
    if {$left_class eq "zero"} {
        return [expr {$right & 0xFFFFFFFF}]
    }
    if {$right_class eq "zero"} {
        return [expr {$left & 0xFFFFFFFF}]
    }

    set exponent [expr {min($left_exponent, $right_exponent)}]
    set left_value [expr {$left_magnitude << ($left_exponent - $exponent)}]
    set right_value [expr {$right_magnitude << ($right_exponent - $exponent)}]
    if {$left_sign} {
        set left_value [expr {-$left_value}]
    }
    if {$right_sign} {
        set right_value [expr {-$right_value}]
    }
    set total [expr {$left_value + $right_value}]

    if {$total == 0} {
        note exact_cancel
        return [zero 0]
    }
    set sign [expr {$total < 0}]
    set result [pack $sign [expr {abs($total)}] $exponent]
    if {($result & 0x7FFFFFFF) == 0x7F800000} {
        note sum_overflow
    } elseif {($result & 0x7FFFFFFF) == 0} {
        note sum_flushed
    }
    return $result
}

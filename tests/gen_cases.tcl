#!/usr/bin/env tclsh
# Directed weight sets, sample words and expected LLRs for the testbench (tclsh tests/gen_cases.tcl)

set case_dir [file join [file dirname [file normalize [info script]]] cases]
set words_per_case 3
set checked_words 2

# Reproducible pseudo-random numbers
set rng_state 20261224

proc random_int {low high} {
    global rng_state
    set rng_state [expr {($rng_state * 6364136223846793005 + 1442695040888963407)
                         & 0xFFFFFFFFFFFFFFFF}]
    return [expr {$low + (($rng_state >> 33) % ($high - $low + 1))}]
}

proc clamp {value low high} {
    if {$value < $low} {return $low}
    if {$value > $high} {return $high}
    return $value
}

proc field {value width} {
    return [expr {$value & ((1 << $width) - 1)}]
}

# Set construction

proc empty_set {} {
    set set [dict create shift 0 garbage 0]
    for {set h 0} {$h < 8} {incr h} {
        dict set set b1 $h 0
        for {set j 0} {$j < 7} {incr j} {dict set set w1 $h $j 0}
        for {set k 0} {$k < 4} {incr k} {dict set set w2 $k $h 0}
    }
    for {set k 0} {$k < 4} {incr k} {
        dict set set b2 $k 0
        for {set p 0} {$p < 4} {incr p} {dict set set dfe $p $k 0}
    }
    return $set
}

proc random_set {} {
    set set [empty_set]
    for {set h 0} {$h < 8} {incr h} {
        dict set set b1 $h [random_int -128 127]
        for {set j 0} {$j < 7} {incr j} {dict set set w1 $h $j [random_int -8 7]}
        for {set k 0} {$k < 4} {incr k} {dict set set w2 $k $h [random_int -8 7]}
    }
    for {set k 0} {$k < 4} {incr k} {
        dict set set b2 $k [random_int -128 127]
        for {set p 0} {$p < 4} {incr p} {dict set set dfe $p $k [random_int -32 31]}
    }
    dict set set shift [random_int 0 6]
    dict set set garbage 1
    return $set
}

# Store layout: 16 words of 64 bits. Unused bits carry random data when garbage is set.
proc encode_set {set} {
    set garbage [dict get $set garbage]
    set words {}
    for {set h 0} {$h < 8} {incr h} {
        set word 0
        for {set j 0} {$j < 7} {incr j} {
            set word [expr {$word | ([field [dict get $set w1 $h $j] 4] << (4 * $j))}]
        }
        set word [expr {$word | ([field [dict get $set b1 $h] 8] << 32)}]
        for {set k 0} {$k < 4} {incr k} {
            set word [expr {$word | ([field [dict get $set w2 $k $h] 4] << (48 + 4 * $k))}]
        }
        if {$garbage} {
            set word [expr {$word | ([random_int 0 15] << 28) | ([random_int 0 255] << 40)}]
        }
        lappend words $word
    }

    set word [expr {[field [dict get $set shift] 4] << 32}]
    for {set k 0} {$k < 4} {incr k} {
        set word [expr {$word | ([field [dict get $set b2 $k] 8] << (8 * $k))}]
    }
    if {$garbage} {
        set word [expr {$word | ([random_int 0 0xFFFFFFF] << 36)}]
    }
    lappend words $word

    foreach first {0 2} {
        set word 0
        for {set p $first} {$p < $first + 2} {incr p} {
            for {set k 0} {$k < 4} {incr k} {
                set m [expr {4 * ($p - $first) + $k}]
                set octet [field [dict get $set dfe $p $k] 6]
                if {$garbage} {
                    set octet [expr {$octet | ([random_int 0 3] << 6)}]
                }
                set word [expr {$word | ($octet << (8 * $m))}]
            }
        }
        lappend words $word
    }

    for {set index 11} {$index < 16} {incr index} {
        if {$garbage} {
            lappend words [expr {([random_int 0 0xFFFFFFFF] << 32) | [random_int 0 0xFFFFFFFF]}]
        } else {
            lappend words 0
        }
    }
    return $words
}

# Network arithmetic

proc larger {a b} {
    expr {$a > $b ? $a : $b}
}

proc activation {sum shift} {
    if {$shift > 0} {
        set sum [expr {($sum + (1 << ($shift - 1))) >> $shift}]
    }
    return [clamp $sum 0 15]
}

# Returns {decision first_llr second_llr} and updates the case's coverage counters
proc symbol {set hidden window previous} {
    global coverage
    set shift [dict get $set shift]
    set activations {}
    for {set h 0} {$h < $hidden} {incr h} {
        set sum [dict get $set b1 $h]
        for {set j 0} {$j < 7} {incr j} {
            set sum [expr {$sum + [dict get $set w1 $h $j] * [lindex $window $j]}]
        }
        if {$sum < 0} {dict incr coverage negative_sum}
        set activation [activation $sum $shift]
        if {$activation == 15} {dict incr coverage activation_full}
        if {$activation > 0 && $activation < 15} {dict incr coverage activation_between}
        lappend activations $activation
    }

    set logits {}
    set plain {}
    for {set k 0} {$k < 4} {incr k} {
        set logit [dict get $set b2 $k]
        for {set h 0} {$h < $hidden} {incr h} {
            set logit [expr {$logit + [dict get $set w2 $k $h] * [lindex $activations $h]}]
        }
        lappend plain $logit
        lappend logits [expr {$logit + [dict get $set dfe $previous $k]}]
    }

    set decision 0
    set plain_decision 0
    for {set k 1} {$k < 4} {incr k} {
        if {[lindex $logits $k] > [lindex $logits $decision]} {set decision $k}
        if {[lindex $plain $k] > [lindex $plain $plain_decision]} {set plain_decision $k}
    }
    if {[lsearch -all -exact $logits [lindex $logits $decision]] ne $decision} {
        dict incr coverage tie
    }
    if {$decision != $plain_decision} {dict incr coverage dfe_flip}

    lassign $logits z0 z1 z2 z3
    set first [expr {[larger $z0 $z1] - [larger $z2 $z3]}]
    set second [expr {[larger $z0 $z3] - [larger $z1 $z2]}]
    foreach value [list $first $second] {
        if {$value > 31} {dict incr coverage saturate_high}
        if {$value == 31} {dict incr coverage at_high}
        if {$value < -32} {dict incr coverage saturate_low}
        if {$value == -32} {dict incr coverage at_low}
    }
    return [list $decision [clamp $first -32 31] [clamp $second -32 31]]
}

# Expected LLR words of a case after a compute reset: zero history, decision 0
proc expected_words {set hidden words count} {
    set stream {0 0 0}
    foreach word $words {
        lappend stream {*}$word
    }
    set previous 0
    set result {}
    for {set w 0} {$w < $count} {incr w} {
        set llr 0
        for {set i 0} {$i < 36} {incr i} {
            set start [expr {36 * $w + $i}]
            set window [lrange $stream $start [expr {$start + 6}]]
            lassign [symbol $set $hidden $window $previous] previous first second
            set pair [expr {([field $first 6] << 6) | [field $second 6]}]
            set llr [expr {$llr | ($pair << (12 * $i))}]
        }
        lappend result $llr
    }
    return $result
}

proc random_words {count low high} {
    set words {}
    for {set w 0} {$w < $count} {incr w} {
        set word {}
        for {set i 0} {$i < 36} {incr i} {lappend word [random_int $low $high]}
        lappend words $word
    }
    return $words
}

proc pack_word {word} {
    set value 0
    for {set i 0} {$i < 36} {incr i} {
        set value [expr {$value | ([field [lindex $word $i] 6] << (6 * $i))}]
    }
    return $value
}

# Activations of the sums 1919, 200, 24 and -24 at shifts 0 to 15, as tabled in the plan
set failures 0
set table {
    {15 15 15 0} {15 15 12 0} {15 15 6 0} {15 15 3 0} {15 13 2 0} {15 6 1 0} {15 3 0 0} {15 2 0 0}
    {7 1 0 0} {4 0 0 0} {2 0 0 0} {1 0 0 0} {0 0 0 0} {0 0 0 0} {0 0 0 0} {0 0 0 0}
}
for {set shift 0} {$shift < 16} {incr shift} {
    set row {}
    foreach sum {1919 200 24 -24} {lappend row [activation $sum $shift]}
    if {$row ne [lindex $table $shift]} {
        puts stderr "shift $shift gives activations $row, not [lindex $table $shift]"
        incr failures
    }
}

# Cases: name, set, sample range and the coverage that the case must reach at HIDDEN = 4

set cases {}

proc add_case {name set low high needs} {
    global cases
    lappend cases [list $name $set $low $high $needs]
}

# The largest hidden sum (127 + 7 * 256 = 1919) at the shifts around the 12-bit limit
foreach shift {9 10 11 12} {
    set set [empty_set]
    dict set set b1 0 127
    for {set j 0} {$j < 7} {incr j} {dict set set w1 0 $j -8}
    dict set set w2 1 0 7
    dict set set b2 0 20
    dict set set shift $shift
    add_case r7_shift$shift $set -32 -32 {}
}

set set [random_set]
dict set set shift 0
for {set h 0} {$h < 8} {incr h} {
    dict set set b1 $h [random_int -10 10]
    for {set j 0} {$j < 7} {incr j} {dict set set w1 $h $j [random_int -2 2]}
}
add_case shift0 $set -32 31 {activation_full activation_between negative_sum}

set set [random_set]
dict set set shift 15
add_case shift15 $set -32 31 {}

set set [random_set]
dict set set shift 2
for {set h 0} {$h < 8} {incr h} {dict set set b1 $h [random_int -128 -40]}
add_case negative_sums $set -32 31 {negative_sum activation_between}

# Unit 0 follows the own sample, unit 1 its negation, so logits tie in pairs
set set [empty_set]
dict set set w1 0 3 1
dict set set w1 1 3 -1
foreach k {0 1 2 3} up {0 1 1 0} down {1 0 0 1} {
    dict set set w2 $k 0 $up
    dict set set w2 $k 1 $down
}
dict set set dfe 2 3 31
dict set set dfe 3 3 31
add_case ties $set -6 6 {tie}

set set [empty_set]
dict set set w1 0 3 1
dict set set w1 1 3 -1
dict set set w1 2 2 1
dict set set w2 0 0 5
dict set set w2 0 1 -5
dict set set w2 0 2 1
dict set set w2 3 2 -3
dict set set b2 1 -128
dict set set b2 3 -60
add_case saturation $set -20 20 {saturate_high saturate_low at_high at_low}

set set [random_set]
dict set set shift 3
for {set p 0} {$p < 4} {incr p} {
    for {set k 0} {$k < 4} {incr k} {dict set set dfe $p $k -32}
    dict set set dfe $p [expr {($p + 1) % 4}] 31
}
add_case dfe_flip $set -32 31 {dfe_flip}

# Units 4 to 7 carry weights that a four-unit tile must ignore
set set [random_set]
dict set set shift 0
for {set h 0} {$h < 8} {incr h} {
    dict set set b1 $h [random_int -30 30]
    for {set j 0} {$j < 7} {incr j} {dict set set w1 $h $j [random_int -1 1]}
    for {set k 0} {$k < 4} {incr k} {dict set set w2 $k $h [random_int -1 1]}
}
for {set k 0} {$k < 4} {incr k} {
    for {set p 0} {$p < 4} {incr p} {dict set set dfe $p $k 0}
    dict set set w2 $k 6 0
}
dict set set b1 6 20
for {set j 0} {$j < 7} {incr j} {dict set set w1 6 $j 0}
dict set set w2 2 6 7
dict set set b2 0 30
dict set set b2 1 0
dict set set b2 2 0
dict set set b2 3 0
add_case r8_unused_slots $set -32 31 {}

add_case random_a [random_set] -32 31 {}
add_case random_b [random_set] -32 31 {}

# The worked example of the plan: logits (16, 16, 0, -4) where the own sample is 10
set set [empty_set]
dict set set shift 2
dict set set w1 0 3 3
dict set set b1 0 2
dict set set w1 1 3 -2
dict set set b1 2 5
dict set set b1 3 5
dict set set w2 0 0 2
dict set set w2 1 0 2
dict set set w2 3 2 -4
add_case plan_example $set 0 0 {}

# Files

set header "// Generated by tests/gen_cases.tcl, do not edit"
file mkdir $case_dir
set sets_file [open [file join $case_dir sets.hex] w]
set words_file [open [file join $case_dir words.hex] w]
set expect_file [open [file join $case_dir expect.hex] w]
set count_file [open [file join $case_dir count.hex] w]
foreach handle [list $sets_file $words_file $expect_file $count_file] {
    puts $handle $header
}

set number 0
foreach case $cases {
    lassign $case name set low high needs

    # draw words until the case reaches its coverage
    for {set attempt 0} {$attempt < 200} {incr attempt} {
        set words [random_words $words_per_case $low $high]
        if {$name eq "plan_example"} {
            lset words 0 10 10
        }
        set coverage [dict create]
        expected_words $set 4 $words $checked_words
        set missing {}
        foreach need $needs {
            if {![dict exists $coverage $need]} {lappend missing $need}
        }
        if {$missing eq {}} {break}
    }
    set reached $coverage
    if {$missing ne {}} {
        puts stderr "case $name: no words reach $missing"
        incr failures
    }

    puts $sets_file "// case $number $name"
    foreach word [encode_set $set] {
        puts $sets_file [format %016llx $word]
    }
    puts $words_file "// case $number $name"
    foreach word $words {
        puts $words_file [format %054llx [pack_word $word]]
    }
    puts $expect_file "// case $number $name, HIDDEN 1 to 8"
    set by_hidden {}
    for {set hidden 1} {$hidden <= 8} {incr hidden} {
        set expected [expected_words $set $hidden $words $checked_words]
        dict set by_hidden $hidden $expected
        foreach llr $expected {
            puts $expect_file [format %0108llx $llr]
        }
    }
    puts [format "%-3d %-16s %s" $number $name $reached]

    # purpose checks on the expected values themselves
    set pair [expr {([lindex [dict get $by_hidden 4] 1] >> 120) & 0xFFF}]
    switch $name {
        r7_shift9 - r7_shift10 - r7_shift11 - r7_shift12 {
            # symbol 10 of word 1 sees the full window: activation 4, 2, 1, 0
            set shift [dict get $set shift]
            set want [dict get {9 {28 -8} 10 {20 6} 11 {20 13} 12 {20 20}} $shift]
            set have [list [expr {(($pair >> 6) ^ 32) - 32}] [expr {(($pair & 63) ^ 32) - 32}]]
            if {$have ne $want} {
                puts stderr "case $name: symbol 10 gives $have, not $want"
                incr failures
            }
        }
        plan_example {
            # symbol 10 of word 0 sees (0, 0, 0, 10, 0, 0, 0) after a decision 0
            set pair [expr {([lindex [dict get $by_hidden 4] 0] >> 120) & 0xFFF}]
            set have [list [expr {(($pair >> 6) ^ 32) - 32}] [expr {(($pair & 63) ^ 32) - 32}]]
            if {$have ne {16 0}} {
                puts stderr "case $name: symbol 10 gives $have, not 16 0"
                incr failures
            }
        }
        r8_unused_slots {
            if {[dict get $by_hidden 4] eq [dict get $by_hidden 8]} {
                puts stderr "case $name: units 4 to 7 change nothing"
                incr failures
            }
        }
    }
    incr number
}
puts $count_file [format %08x $number]

foreach handle [list $sets_file $words_file $expect_file $count_file] {
    close $handle
}
if {$failures > 0} {
    exit 1
}

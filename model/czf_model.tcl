# ==============================================================================
# czf_model.tcl : bit-exact reference model of Caulk-ZF
# ==============================================================================

namespace eval czf {
    variable columns 32
    variable bins    64
}

# ------------------------------------------------------------------------------
# Integer arithmetic
# ------------------------------------------------------------------------------

proc czf::sat16 {value} {
    if {$value > 32767} {
        return 32767
    }
    if {$value < -32768} {
        return -32768
    }
    return $value
}

proc czf::signed {value bits} {
    set value [expr {$value & ((1 << $bits) - 1)}]
    if {$value >= (1 << ($bits - 1))} {
        incr value [expr {-(1 << $bits)}]
    }
    return $value
}

# Rounds num/den to nearest with ties away from zero. Tcl integer division
# floors, so the magnitude is rounded and the sign put back.
proc czf::round_div {num den} {
    if {$den == 0} {
        error "round_div by zero"
    }
    if {$den < 0} {
        set num [expr {-$num}]
        set den [expr {-$den}]
    }
    if {$num >= 0} {
        return [expr {(2 * $num + $den) / (2 * $den)}]
    }
    return [expr {-((-2 * $num + $den) / (2 * $den))}]
}

proc czf::popcount {mask} {
    set count 0
    while {$mask} {
        incr count [expr {$mask & 1}]
        set mask [expr {$mask >> 1}]
    }
    return $count
}

# ------------------------------------------------------------------------------
# Layer table
# ------------------------------------------------------------------------------

# Table is a list of 64 words, word 4L+w of layer L.
proc czf::layer_constants {table layer} {
    set word0 [lindex $table [expr {4 * $layer}]]
    set word1 [lindex $table [expr {4 * $layer + 1}]]
    set word2 [lindex $table [expr {4 * $layer + 2}]]
    set word3 [lindex $table [expr {4 * $layer + 3}]]
    dict create \
        S0 [czf::signed $word0 16] \
        KS [czf::signed [expr {$word0 >> 16}] 16] \
        W0 [expr {$word1 & 0xFFFF}] \
        WP [expr {($word1 >> 16) & 0xFFFF}] \
        KP [czf::signed $word2 16] \
        KZ [czf::signed [expr {$word2 >> 16}] 16] \
        KD [czf::signed $word3 16]
}

proc czf::pack_layer {S0 KS W0 WP KP KZ KD} {
    list \
        [expr {($S0 & 0xFFFF) | (($KS & 0xFFFF) << 16)}] \
        [expr {($W0 & 0xFFFF) | (($WP & 0xFFFF) << 16)}] \
        [expr {($KP & 0xFFFF) | (($KZ & 0xFFFF) << 16)}] \
        [expr {$KD & 0xFFFF}]
}

# ------------------------------------------------------------------------------
# Hit transform
# ------------------------------------------------------------------------------

proc czf::track_phi {constants phi0 curv} {
    set KP [dict get $constants KP]
    expr {(16 * $phi0 - (($curv * $KP) >> 12)) & 0xFFFF}
}

proc czf::arc_length {constants curv} {
    set csq [expr {($curv * $curv) >> 11}]
    czf::sat16 [expr {[dict get $constants S0] + (($csq * [dict get $constants KS]) >> 12)}]
}

# Returns {s zl zr}.
proc czf::transform {constants phi0 curv wire drift} {
    dict with constants {}
    set phi_wire  [expr {($W0 + (($wire * $WP) >> 4)) & 0xFFFF}]
    set phi_track [czf::track_phi $constants $phi0 $curv]
    set dphi      [czf::signed [expr {$phi_track - $phi_wire}] 16]
    set zc        [expr {($dphi * $KZ) >> 8}]
    set dz        [expr {($drift * $KD) >> 12}]
    list [czf::arc_length $constants $curv] \
        [czf::sat16 [expr {$zc - $dz}]] \
        [czf::sat16 [expr {$zc + $dz}]]
}

# ------------------------------------------------------------------------------
# Beat formats
# ------------------------------------------------------------------------------

proc czf::header_word {id phi0 curv} {
    expr {($id & 0xFF) | (($phi0 & 0xFFF) << 8) | (($curv & 0xFFF) << 20)}
}

proc czf::hit_word {layer wire drift {ignored 0}} {
    expr {($layer & 0xF) | (($wire & 0x3FF) << 4) | (($drift & 0x1FF) << 14) | (($ignored & 0x1FF) << 23)}
}

proc czf::parse_header {word} {
    dict create \
        id   [expr {$word & 0xFF}] \
        phi0 [expr {($word >> 8) & 0xFFF}] \
        curv [czf::signed [expr {$word >> 20}] 12]
}

# Hit beats past the eighth, and a third hit in one superlayer, are dropped.
# Returns {accepted dropped}, accepted as a list of {layer wire drift}.
proc czf::accept_hits {words} {
    set accepted {}
    set dropped  0
    set per_superlayer {0 0 0 0}
    set position 0
    foreach word $words {
        incr position
        set layer [expr {$word & 0xF}]
        set superlayer [expr {$layer >> 2}]
        if {$position > 8 || [lindex $per_superlayer $superlayer] >= 2} {
            incr dropped
            continue
        }
        lset per_superlayer $superlayer [expr {[lindex $per_superlayer $superlayer] + 1}]
        lappend accepted [list $layer [expr {($word >> 4) & 0x3FF}] [expr {($word >> 14) & 0x1FF}]]
    }
    list $accepted $dropped
}

# ------------------------------------------------------------------------------
# Track evaluation
# ------------------------------------------------------------------------------

# Returns a dict of every intermediate value and the result word.
proc czf::evaluate {table header hits} {
    variable columns
    variable bins
    set id   [dict get $header id]
    set phi0 [dict get $header phi0]
    set curv [dict get $header curv]

    # transform
    set points {}
    foreach hit $hits {
        lassign $hit layer wire drift
        set constants [czf::layer_constants $table $layer]
        lassign [czf::transform $constants $phi0 $curv $wire $drift] s zl zr
        lappend points [list [expr {$layer >> 2}] $s $zl $zr]
    }

    # votes
    array set cell {}
    foreach point $points {
        lassign $point superlayer s zl zr
        foreach z [list $zl $zr] {
            for {set c 0} {$c < $columns} {incr c} {
                set z0 [expr {$z - (($s * (2 * $c - 31)) >> 5)}]
                if {$z0 + 4096 < 0 || $z0 + 4096 >= 8192} {
                    continue
                }
                set key $c,[expr {($z0 + 4096) >> 7}]
                if {[info exists cell($key)]} {
                    set cell($key) [expr {$cell($key) | (1 << $superlayer)}]
                } else {
                    set cell($key) [expr {1 << $superlayer}]
                }
            }
        }
    }

    # peak, ties to lowest column then lowest bin
    set count 0
    set peak_col 0
    set peak_bin 0
    foreach key [array names cell] {
        lassign [split $key ,] c b
        set n [czf::popcount $cell($key)]
        if {$n > $count || ($n == $count && ($c < $peak_col || ($c == $peak_col && $b < $peak_bin)))} {
            set count $n
            set peak_col $c
            set peak_bin $b
        }
    }

    set result [dict create id $id points $points count $count col $peak_col bin $peak_bin]
    if {$count == 0} {
        dict set result col 0
        dict set result bin 0
        dict set result z0_c 0
        dict set result cot_c 0
        dict set result mask 0
        dict set result n 0
        dict set result fit_ok 0
        dict set result z0 0
        dict set result cot 0
        dict set result word [czf::result_word $id 0 0 0 0 0]
        return $result
    }

    # centroid over 3x3, outside cells count zero
    set weight 0
    set cot_sum 0
    set z0_sum 0
    set neighbours {}
    for {set db -1} {$db <= 1} {incr db} {
        for {set dc -1} {$dc <= 1} {incr dc} {
            set c [expr {$peak_col + $dc}]
            set b [expr {$peak_bin + $db}]
            set n 0
            if {$c >= 0 && $c < $columns && $b >= 0 && $b < $bins && [info exists cell($c,$b)]} {
                set n [czf::popcount $cell($c,$b)]
            }
            lappend neighbours $n
            incr weight $n
            incr cot_sum [expr {$n * 256 * (2 * $c - 31)}]
            incr z0_sum [expr {$n * (128 * $b - 4032)}]
        }
    }
    set cot_c [czf::round_div $cot_sum $weight]
    set z0_c  [czf::round_div $z0_sum $weight]
    dict set result neighbours $neighbours
    dict set result weight $weight
    dict set result cot_sum $cot_sum
    dict set result z0_sum $z0_sum
    dict set result cot_c $cot_c
    dict set result z0_c $z0_c

    # nearest candidate per superlayer, ties to lower hit then left
    set kept {}
    set mask 0
    set ties 0
    for {set superlayer 0} {$superlayer < 4} {incr superlayer} {
        set best {}
        set tied 0
        set index 0
        foreach point $points {
            lassign $point point_superlayer s zl zr
            if {$point_superlayer == $superlayer} {
                foreach z [list $zl $zr] side {L R} {
                    set residual [expr {abs($z - ($z0_c + (($s * $cot_c) >> 13)))}]
                    if {$best eq {} || $residual < [lindex $best 0]} {
                        set best [list $residual $index $side $s $z]
                        set tied 0
                    } elseif {$residual == [lindex $best 0] && $z != [lindex $best 4]} {
                        set tied 1
                    }
                }
            }
            incr index
        }
        incr ties $tied
        if {$best ne {}} {
            lappend kept $best
            set mask [expr {$mask | (1 << $superlayer)}]
        }
    }
    dict set result kept $kept
    dict set result ties $ties
    dict set result mask $mask

    # least-squares solution
    set n [llength $kept]
    set sum_s 0
    set sum_z 0
    set sum_ss 0
    set sum_sz 0
    foreach entry $kept {
        lassign $entry residual index side s z
        incr sum_s $s
        incr sum_z $z
        incr sum_ss [expr {$s * $s}]
        incr sum_sz [expr {$s * $z}]
    }
    set det [expr {$n * $sum_ss - $sum_s * $sum_s}]
    set cot_num [expr {8192 * ($n * $sum_sz - $sum_s * $sum_z)}]
    set z0_num [expr {$sum_ss * $sum_z - $sum_s * $sum_sz}]
    dict set result n $n
    dict set result det $det
    dict set result cot_num $cot_num
    dict set result z0_num $z0_num

    set fit_ok 0
    set z0 $z0_c
    set cot $cot_c
    if {$n >= 2 && $det != 0} {
        set fit_cot [czf::round_div $cot_num $det]
        set fit_z0 [czf::round_div $z0_num $det]
        dict set result fit_cot $fit_cot
        dict set result fit_z0 $fit_z0
        if {$fit_cot >= -32768 && $fit_cot <= 32767 && $fit_z0 >= -32768 && $fit_z0 <= 32767} {
            set fit_ok 1
            set z0 $fit_z0
            set cot $fit_cot
        }
    }
    dict set result fit_ok $fit_ok
    dict set result z0 $z0
    dict set result cot $cot
    dict set result word [czf::result_word $id $z0 $cot $count $mask $fit_ok]
    return $result
}

proc czf::result_word {id z0 cot count mask fit_ok} {
    expr {($id & 0xFF) | (($z0 & 0xFFFF) << 8) | (($cot & 0xFFFF) << 24) \
              | (($count & 0x7) << 40) | (($mask & 0xF) << 43) | (($fit_ok & 1) << 47)}
}

# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

# Beats are {last data} pairs. Returns one dict per track in header order,
# each with the fields of evaluate and the dropped hit count.
proc czf::run {table beats} {
    set tracks {}
    set header {}
    set words {}
    foreach beat $beats {
        lassign $beat last data
        if {$header eq {}} {
            set header [czf::parse_header $data]
        } else {
            lappend words $data
        }
        if {$last} {
            lassign [czf::accept_hits $words] hits dropped
            set result [czf::evaluate $table $header $hits]
            dict set result dropped $dropped
            lappend tracks $result
            set header {}
            set words {}
        }
    }
    if {$header ne {}} {
        error "beat stream ends inside a track"
    }
    return $tracks
}

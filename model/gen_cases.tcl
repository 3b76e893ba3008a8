# ==============================================================================
# gen_cases.tcl : writes the testbench case sets from the model
# ==============================================================================

source [file join [file dirname [info script]] czf_model.tcl]

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh model/gen_cases.tcl OUTPUT_DIR"
    exit 2
}
set output_dir [lindex $argv 0]
file mkdir $output_dir

set pi [expr {acos(-1.0)}]

# ------------------------------------------------------------------------------
# Random numbers
# ------------------------------------------------------------------------------

# splitmix64, so the sets do not depend on the Tcl version's rand()
namespace eval rng {
    variable state 0
}

proc rng::seed {value} {
    variable state
    set state [expr {$value & 0xFFFFFFFFFFFFFFFF}]
}

proc rng::next {} {
    variable state
    set mask 0xFFFFFFFFFFFFFFFF
    set state [expr {($state + 0x9E3779B97F4A7C15) & $mask}]
    set z $state
    set z [expr {(($z ^ ($z >> 30)) * 0xBF58476D1CE4E5B9) & $mask}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & $mask}]
    expr {$z ^ ($z >> 31)}
}

proc rng::int {low high} {
    expr {$low + [rng::next] % ($high - $low + 1)}
}

proc rng::real {low high} {
    expr {$low + ($high - $low) * ([rng::next] >> 11) / double(1 << 53)}
}

proc rng::pick {items} {
    lindex $items [rng::int 0 [expr {[llength $items] - 1}]]
}

# ------------------------------------------------------------------------------
# Chamber geometry and layer tables
# ------------------------------------------------------------------------------

# Curvature unit 2^-17 per cm, so curv 2047 is a 64 cm radius.
set curv_unit [expr {1.0 / 131072.0}]

# Superlayer radii (cm), stereo angles (rad), wires per quadrant and the
# azimuth of the quadrant start (rad). Layers sit 1 cm apart.
proc make_geometry {radii stereo wires start} {
    global pi curv_unit
    set geometry {}
    for {set layer 0} {$layer < 16} {incr layer} {
        set superlayer [expr {$layer >> 2}]
        set radius [expr {[lindex $radii $superlayer] + (($layer & 3) - 1.5)}]
        set tangent [expr {tan([lindex $stereo $superlayer])}]
        set count [lindex $wires $superlayer]
        set pitch [expr {$pi / 2.0 / $count}]

        # odd layers stagger by half a cell
        set phi_start [expr {$start + (0.5 + 0.5 * ($layer & 1)) * $pitch}]

        set S0 [expr {round(64.0 * $radius)}]
        set KS [expr {round(4096.0 * 64.0 * 2048.0 * $curv_unit * $curv_unit * pow($radius, 3) / 24.0)}]
        set W0 [expr {round($phi_start * 65536.0 / (2.0 * $pi)) & 0xFFFF}]
        set WP [expr {round($pitch * 1048576.0 / (2.0 * $pi))}]
        set KP [expr {round(4096.0 * $curv_unit * $radius / 2.0 * 65536.0 / (2.0 * $pi))}]
        set KZ [expr {round(256.0 * 64.0 * (2.0 * $pi / 65536.0) * $radius / $tangent)}]
        set KD [expr {round(4096.0 * 64.0 / 256.0 / $tangent)}]
        foreach value [list $S0 $KS $KP $KZ $KD] {
            if {$value < -32768 || $value > 32767} {
                error "layer $layer constant $value exceeds 16 bits"
            }
        }
        if {$WP > 65535} {
            error "layer $layer pitch $WP exceeds 16 bits"
        }
        set drift_max [expr {min(511, int(ceil($radius * $pitch / 2.0 * 256.0 * 1.1)))}]
        lappend geometry [dict create S0 $S0 KS $KS W0 $W0 WP $WP KP $KP KZ $KZ KD $KD \
                              radius $radius wires $count drift_max $drift_max]
    }
    return $geometry
}

proc geometry_table {geometry} {
    set table {}
    foreach entry $geometry {
        dict with entry {
            lappend table {*}[czf::pack_layer $S0 $KS $W0 $WP $KP $KZ $KD]
        }
    }
    return $table
}

proc set_layer {table layer S0 KS W0 WP KP KZ KD} {
    lreplace $table [expr {4 * $layer}] [expr {4 * $layer + 3}] {*}[czf::pack_layer $S0 $KS $W0 $WP $KP $KZ $KD]
}

set geometry_a [make_geometry {30 50 70 90} {0.050 -0.057 0.064 -0.070} {192 256 320 384} 0.0]
set geometry_b [make_geometry {32 52 72 92} {-0.055 0.060 -0.065 0.068} {176 240 304 368} 0.004]
set table_a [geometry_table $geometry_a]
set table_b [geometry_table $geometry_b]

# ------------------------------------------------------------------------------
# Hit placement
# ------------------------------------------------------------------------------

# Wire whose drift-free candidate is nearest z, as a real number.
proc crossing_wire {table layer phi0 curv z} {
    set constants [czf::layer_constants $table $layer]
    set phi_track [czf::track_phi $constants $phi0 $curv]
    set phi_wire [expr {$phi_track - $z * 256.0 / [dict get $constants KZ]}]
    set offset [expr {$phi_wire - [dict get $constants W0]}]
    set offset [expr {$offset - 65536.0 * floor(($offset + 32768.0) / 65536.0)}]
    expr {$offset * 16.0 / [dict get $constants WP]}
}

# Wire and drift that put one candidate nearest z. Returns {wire drift error}.
proc place_hit {table geometry layer phi0 curv z} {
    set constants [czf::layer_constants $table $layer]
    set wire_count [dict get [lindex $geometry $layer] wires]
    set drift_max [dict get [lindex $geometry $layer] drift_max]
    set estimate [expr {round([crossing_wire $table $layer $phi0 $curv $z])}]
    set z [expr {round($z)}]
    set best {}
    for {set wire [expr {$estimate - 2}]} {$wire <= $estimate + 2} {incr wire} {
        if {$wire < 0 || $wire >= $wire_count} {
            continue
        }
        for {set drift 0} {$drift <= $drift_max} {incr drift} {
            lassign [czf::transform $constants $phi0 $curv $wire $drift] s zl zr
            set error [expr {min(abs($zl - $z), abs($zr - $z))}]
            if {$best eq {} || $error < [lindex $best 2]} {
                set best [list $wire $drift $error]
            }
        }
    }
    if {$best eq {}} {
        error "no wire of layer $layer near the crossing"
    }
    return $best
}

proc true_z {table layer curv z0 cot} {
    set s [czf::arc_length [czf::layer_constants $table $layer] $curv]
    expr {$z0 + $s * $cot}
}

# Draws a track crossing every given layer inside its quadrant's wires.
# Returns {phi0 curv z0 cot}, z0 in 1/64 cm.
proc draw_line {table geometry layers} {
    while {1} {
        set curv [rng::int -1600 1600]
        set z0 [rng::real -3200.0 3200.0]
        set cot [rng::real -0.9 0.9]
        set phi0 [rng::int 0 1023]
        set inside 1
        foreach layer $layers {
            set z [true_z $table $layer $curv $z0 $cot]
            set wire [crossing_wire $table $layer $phi0 $curv $z]
            if {$wire < 3 || $wire > [dict get [lindex $geometry $layer] wires] - 4} {
                set inside 0
                break
            }
        }
        if {$inside} {
            return [list $phi0 $curv $z0 $cot]
        }
    }
}

# Two distinct layers of each superlayer out of the allowed ones, in order.
proc draw_layers {allowed} {
    set layers {}
    for {set superlayer 0} {$superlayer < 4} {incr superlayer} {
        set choice {}
        foreach layer $allowed {
            if {$layer >> 2 == $superlayer} {
                lappend choice $layer
            }
        }
        set first [rng::pick $choice]
        set second $first
        while {$second == $first} {
            set second [rng::pick $choice]
        }
        lappend layers {*}[lsort -integer [list $first $second]]
    }
    return $layers
}

# Hit beats of a line, with an optional z offset per hit.
proc line_hits {table geometry line layers {offsets {}}} {
    lassign $line phi0 curv z0 cot
    set words {}
    set index 0
    foreach layer $layers {
        set offset 0
        if {[llength $offsets]} {
            set offset [lindex $offsets $index]
        }
        set z [expr {[true_z $table $layer $curv $z0 $cot] + $offset}]
        lassign [place_hit $table $geometry $layer $phi0 $curv $z] wire drift
        lappend words [czf::hit_word $layer $wire $drift]
        incr index
    }
    return $words
}

proc track_beats {id phi0 curv words} {
    set beats {}
    lappend beats [list [expr {[llength $words] == 0}] [czf::header_word $id $phi0 $curv]]
    set index 0
    foreach word $words {
        incr index
        lappend beats [list [expr {$index == [llength $words]}] $word]
    }
    return $beats
}

proc evaluate_words {table phi0 curv words} {
    set beats [track_beats 0 $phi0 $curv $words]
    lindex [czf::run $table $beats] 0
}

# A line of eight hits that gives a count-4 peak and a valid fit. Returns
# {line words rejected}.
proc good_track {table geometry allowed} {
    set rejected 0
    while {1} {
        set layers [draw_layers $allowed]
        set line [draw_line $table $geometry $layers]
        set words [line_hits $table $geometry $line $layers]
        set result [evaluate_words $table [lindex $line 0] [lindex $line 1] $words]
        if {[dict get $result count] == 4 && [dict get $result fit_ok]} {
            return [list $line $words $rejected]
        }
        incr rejected
    }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

proc write_set {name description table beats} {
    global output_dir
    set banner [list \
        "// $name case set: $description" \
        "// Generated by model/gen_cases.tcl from the reference model. Do not edit."]

    set file [open [file join $output_dir $name.layers] w]
    puts $file [join $banner \n]
    foreach word $table {
        puts $file [format %08X $word]
    }
    close $file

    set file [open [file join $output_dir $name.beats] w]
    puts $file [join $banner \n]
    foreach beat $beats {
        lassign $beat last data
        puts $file [format %d%08X $last $data]
    }
    puts $file F00000000
    close $file

    set tracks [czf::run $table $beats]
    set file [open [file join $output_dir $name.results] w]
    puts $file [join $banner \n]
    set fitted 0
    set empty 0
    set dropped 0
    foreach track $tracks {
        puts $file [format %016X [dict get $track word]]
        incr fitted [dict get $track fit_ok]
        incr empty [expr {[dict get $track count] == 0}]
        incr dropped [dict get $track dropped]
    }
    puts $file FFFFFFFFFFFFFFFF
    close $file

    puts [format "%-10s %3d tracks, %3d fit_ok, %3d empty, %3d dropped hits" \
              $name [llength $tracks] $fitted $empty $dropped]
    return $tracks
}

set all_layers {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# ------------------------------------------------------------------------------
# workload and lone
# ------------------------------------------------------------------------------

proc good_tracks {table geometry allowed count first_id} {
    set beats {}
    set rejected 0
    for {set index 0} {$index < $count} {incr index} {
        lassign [good_track $table $geometry $allowed] line words tries
        incr rejected $tries
        lappend beats {*}[track_beats [expr {$first_id + $index}] [lindex $line 0] [lindex $line 1] $words]
    }
    list $beats $rejected
}

rng::seed 0x5EED0001
lassign [good_tracks $table_a $geometry_a $all_layers 48 0] beats rejected
write_set workload "48 tracks of eight hits, table A" $table_a $beats
puts "           $rejected lines redrawn for a peak count below 4 or no fit"

rng::seed 0x5EED0002
lassign [good_tracks $table_a $geometry_a $all_layers 4 0x40] beats rejected
write_set lone "4 tracks of eight hits for latency, table A" $table_a $beats

# ------------------------------------------------------------------------------
# reuse
# ------------------------------------------------------------------------------

# Layer 0 of each superlayer is moved to s = 16 sl (at most 3/4 cm), so
# the 32 votes of a candidate mostly share one bin and each bank sees
# back-to-back writes to one word.
set table_reuse $table_a
foreach layer {0 4 8 12} {
    set constants [czf::layer_constants $table_a $layer]
    dict with constants {}
    set table_reuse [set_layer $table_reuse $layer [expr {4 * $layer}] 0 $W0 $WP $KP $KZ $KD]
}
set outer_layers {1 2 3 5 6 7 9 10 11 13 14 15}

rng::seed 0x5EED0003
set beats {}
set id 0x10
for {set round 0} {$round < 4} {incr round} {
    lassign [good_track $table_reuse $geometry_a $outer_layers] line words tries
    lassign $line phi0 curv z0 cot
    lappend beats {*}[track_beats $id $phi0 $curv $words]
    incr id
    for {set gap 0} {$gap < 3} {incr gap} {
        lappend beats {*}[track_beats $id [rng::int 0 4095] [rng::int -2048 2047] {}]
        incr id
    }

    # Same words again. Even rounds move the outer two superlayers 8 cm in
    # z0, so a leftover mask from the first track would raise the count.
    if {$round % 2 == 0} {
        set layers {}
        foreach word $words {
            lappend layers [expr {$word & 0xF}]
        }
        set moved [line_hits $table_reuse $geometry_a [list $phi0 $curv [expr {$z0 + 512.0}] $cot] [lrange $layers 4 7]]
        set words [concat [lrange $words 0 3] $moved]
    }
    lappend beats {*}[track_beats $id $phi0 $curv $words]
    incr id
    for {set gap 0} {$gap < 3} {incr gap} {
        lappend beats {*}[track_beats $id [rng::int 0 4095] [rng::int -2048 2047] {}]
        incr id
    }
}

# back-to-back votes into one word
set inner_layers {0 0 4 4 8 8 12 12}
for {set index 0} {$index < 3} {incr index} {
    set bin [rng::int 8 56]
    set line [draw_line $table_reuse $geometry_a {0 4 8 12}]
    lassign $line phi0 curv z0 cot
    set line [list $phi0 $curv [expr {128.0 * $bin - 4032.0}] $cot]
    set words [line_hits $table_reuse $geometry_a $line $inner_layers {-3 3 -3 3 -3 3 -3 3}]
    lappend beats {*}[track_beats $id $phi0 $curv $words]
    incr id
}
write_set reuse "slot reuse after zero-hit tracks and votes into one word" $table_reuse $beats

# ------------------------------------------------------------------------------
# malformed
# ------------------------------------------------------------------------------

# The last layer of each superlayer is moved to s = 3200 with KS = 0, so
# hits on those layers alone give D = 0.
set table_malformed $table_a
foreach layer {3 7 11 15} {
    set constants [czf::layer_constants $table_a $layer]
    dict with constants {}
    set table_malformed [set_layer $table_malformed $layer 3200 0 $W0 $WP $KP $KZ $KD]
}
set usual_layers {0 1 2 4 5 6 8 9 10 12 13 14}

proc offsets {count} {
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        lappend result [expr {[rng::pick {-1 1}] * [rng::int 12 24]}]
    }
    return $result
}

# Superlayer 2 gets one hit whose line value falls exactly on its wire, so
# its left and right candidates tie. Returns {phi0 curv words}.
proc left_right_tie {table geometry} {
    while {1} {
        set layers [draw_layers {0 1 2 4 5 6 8 9 10 12 13 14}]
        set layers [concat [lrange $layers 0 3] [lrange $layers 6 7]]
        set line [draw_line $table $geometry [concat $layers {8 9 10}]]
        lassign $line phi0 curv
        set base [line_hits $table $geometry $line $layers]
        set result [evaluate_words $table $phi0 $curv $base]
        if {[dict get $result count] == 0} {
            continue
        }
        set z0_c [dict get $result z0_c]
        set cot_c [dict get $result cot_c]
        foreach layer {8 9 10} {
            set constants [czf::layer_constants $table $layer]
            set s [czf::arc_length $constants $curv]
            set target [expr {$z0_c + (($s * $cot_c) >> 13)}]
            set estimate [expr {round([crossing_wire $table $layer $phi0 $curv $target])}]
            for {set wire [expr {$estimate - 1}]} {$wire <= $estimate + 1} {incr wire} {
                if {[lindex [czf::transform $constants $phi0 $curv $wire 0] 1] != $target} {
                    continue
                }
                set words [concat [lrange $base 0 3] [list [czf::hit_word $layer $wire 100]] [lrange $base 4 5]]
                if {[dict get [evaluate_words $table $phi0 $curv $words] ties]} {
                    return [list $phi0 $curv $words]
                }
            }
        }
    }
}

# A second superlayer 2 hit mirrors the first one's kept candidate about
# the line and comes first, so the tie goes to it.
proc hit_number_tie {table geometry} {
    while {1} {
        set layers [draw_layers {0 1 2 4 5 6 8 9 10 12 13 14}]
        set line [draw_line $table $geometry $layers]
        lassign $line phi0 curv
        set base [line_hits $table $geometry $line $layers]
        set result [evaluate_words $table $phi0 $curv $base]
        if {[dict get $result count] == 0} {
            continue
        }
        set z0_c [dict get $result z0_c]
        set cot_c [dict get $result cot_c]
        lassign [lindex [dict get $result kept] 2] residual index side s z
        set offset [expr {$z - ($z0_c + (($s * $cot_c) >> 13))}]
        if {$offset == 0} {
            continue
        }
        set kept_word [lindex $base $index]
        foreach layer {8 9 10} {
            if {$layer == ($kept_word & 0xF)} {
                continue
            }
            set constants [czf::layer_constants $table $layer]
            set s [czf::arc_length $constants $curv]
            set target [expr {$z0_c + (($s * $cot_c) >> 13) - $offset}]
            set estimate [expr {round([crossing_wire $table $layer $phi0 $curv $target])}]
            for {set wire [expr {$estimate - 1}]} {$wire <= $estimate + 1} {incr wire} {
                for {set drift 0} {$drift <= [dict get [lindex $geometry $layer] drift_max]} {incr drift} {
                    lassign [czf::transform $constants $phi0 $curv $wire $drift] s_new zl zr
                    if {$zl != $target && $zr != $target} {
                        continue
                    }
                    set words [concat [lrange $base 0 3] [list [czf::hit_word $layer $wire $drift] $kept_word] [lrange $base 6 7]]
                    set result [evaluate_words $table $phi0 $curv $words]
                    if {[dict get $result ties] && [lindex [dict get $result kept] 2 1] == 4} {
                        return [list $phi0 $curv $words]
                    }
                }
            }
        }
    }
}

rng::seed 0x5EED0004
set beats {}
set id 0x80

# no hits
lappend beats {*}[track_beats $id [rng::int 0 4095] [rng::int -2048 2047] {}]
incr id

# ninth hit, on the line while the others are off it
set layers [draw_layers $usual_layers]
set line [draw_line $table_malformed $geometry_a [concat $layers 9]]
lassign $line phi0 curv
set words [line_hits $table_malformed $geometry_a $line [concat $layers 9] [concat [offsets 8] 0]]
lappend beats {*}[track_beats $id $phi0 $curv $words]
incr id

lappend beats {*}[track_beats $id [rng::int 0 4095] [rng::int -2048 2047] {}]
incr id

# third hit in superlayer 1, fifth of eight beats
set layers [list {*}[lrange [draw_layers $usual_layers] 0 1] 4 5 6 8 10 13]
set line [draw_line $table_malformed $geometry_a $layers]
lassign $line phi0 curv
set words [line_hits $table_malformed $geometry_a $line $layers [list {*}[offsets 4] 0 {*}[offsets 3]]]
lappend beats {*}[track_beats $id $phi0 $curv $words]
incr id

# every candidate below the histogram
set layers [draw_layers $usual_layers]
while {1} {
    lassign [draw_line $table_malformed $geometry_a $layers] phi0 curv
    set line [list $phi0 $curv -12800.0 0.0]
    if {![catch {line_hits $table_malformed $geometry_a $line $layers} words]} {
        break
    }
}
lappend beats {*}[track_beats $id $phi0 $curv $words]
incr id

# one superlayer
set layers {4 6}
set line [draw_line $table_malformed $geometry_a $layers]
lassign $line phi0 curv
lappend beats {*}[track_beats $id $phi0 $curv [line_hits $table_malformed $geometry_a $line $layers]]
incr id

# every kept candidate at s = 3200
set layers {3 3 7 7 11 11 15 15}
set line [draw_line $table_malformed $geometry_a $layers]
lassign $line phi0 curv
lappend beats {*}[track_beats $id $phi0 $curv [line_hits $table_malformed $geometry_a $line $layers {-4 4 -4 4 -4 4 -4 4}]]
incr id

lappend beats {*}[track_beats $id [rng::int 0 4095] [rng::int -2048 2047] {}]
incr id

# refit ties
lassign [left_right_tie $table_malformed $geometry_a] phi0 curv words
lappend beats {*}[track_beats $id $phi0 $curv $words]
incr id
lassign [hit_number_tie $table_malformed $geometry_a] phi0 curv words
lappend beats {*}[track_beats $id $phi0 $curv $words]
incr id

write_set malformed "zero hits, drops, empty histogram, n = 1, D = 0, refit ties" $table_malformed $beats

# ------------------------------------------------------------------------------
# range
# ------------------------------------------------------------------------------

# Fit numerators of drift-free hits, as in the refit. Returns
# {cot_num z0_num det}.
proc point_fit {points} {
    set n [llength $points]
    set sum_s 0
    set sum_z 0
    set sum_ss 0
    set sum_sz 0
    foreach point $points {
        lassign $point s z
        incr sum_s $s
        incr sum_z $z
        incr sum_ss [expr {$s * $s}]
        incr sum_sz [expr {$s * $z}]
    }
    list [expr {8192 * ($n * $sum_sz - $sum_s * $sum_z)}] \
        [expr {$sum_ss * $sum_z - $sum_s * $sum_sz}] \
        [expr {$n * $sum_ss - $sum_s * $sum_s}]
}

# One drift-free hit per layer near the line (z0, cot), with the fit
# numerators meeting condition, an expression in cot_num, z0_num and det.
# Returns {phi0 curv words}.
proc search_line {table layers z0 cot curv_low curv_high condition fit_ok} {
    for {set trial 0} {$trial < 200000} {incr trial} {
        set curv [expr {[rng::pick {-1 1}] * [rng::int $curv_low $curv_high]}]
        set phi0 [rng::int 0 4095]
        set choices {}
        foreach layer $layers {
            set constants [czf::layer_constants $table $layer]
            set s [czf::arc_length $constants $curv]
            set wire [expr {int(floor([crossing_wire $table $layer $phi0 $curv [expr {$z0 + $s * $cot}]]))}]
            set options {}
            foreach candidate [list $wire [expr {$wire + 1}]] {
                if {$candidate >= 0 && $candidate < 1024} {
                    lassign [czf::transform $constants $phi0 $curv $candidate 0] s z
                    lappend options [list $candidate $s $z]
                }
            }
            lappend choices $options
        }

        # every combination of the two wires per layer
        set combinations {{}}
        foreach options $choices {
            set grown {}
            foreach partial $combinations {
                foreach option $options {
                    lappend grown [concat $partial [list $option]]
                }
            }
            set combinations $grown
        }
        foreach combination $combinations {
            set points {}
            set words {}
            foreach option $combination layer $layers {
                lassign $option wire s z
                lappend points [list $s $z]
                lappend words [czf::hit_word $layer $wire 0]
            }
            lassign [point_fit $points] cot_num z0_num det
            if {$det <= 0 || ![expr $condition]} {
                continue
            }
            set result [evaluate_words $table $phi0 $curv $words]
            if {[dict get $result count] > 0 && [dict get $result fit_ok] == $fit_ok} {
                return [list $phi0 $curv $words]
            }
        }
    }
    error "no line found for $condition"
}

set cot_inside  {abs($cot_num) < 32000 * $det}
set z0_inside   {abs($z0_num) < 32000 * $det}

# Two drift-free points give cot = 8192 dz / ds, which steps by about 2
# near 4.0, so the cot limits take three points.
# layers, z0, cot, curvature magnitudes, condition, fit_ok
set range_cases [list \
    [list {1 5 9}  -9600.0  4.095  0 2047 {abs($cot_num - 33546 * $det) <= 40 * $det} 0] \
    [list {1 5 9}  -9600.0  3.9    0 2047 {abs($cot_num - 31949 * $det) <= 40 * $det} 1] \
    [list {1 5 13} -9600.0  4.0    0 2047 "2 * \$cot_num >= 65533 * \$det && 2 * \$cot_num < 65535 * \$det && $z0_inside" 1] \
    [list {1 5 13} -9600.0  4.0    0 2047 "2 * \$cot_num >= 65535 * \$det && \$cot_num < 32768 * \$det && $z0_inside" 0] \
    [list {2 6 14}  9600.0 -4.0    0 2047 "2 * \$cot_num > -65537 * \$det && 2 * \$cot_num <= -65535 * \$det && $z0_inside" 1] \
    [list {2 6 14}  9600.0 -4.0    0 2047 "2 * \$cot_num <= -65537 * \$det && \$cot_num > -32769 * \$det && $z0_inside" 0] \
    [list {3 15}   32767.0 -3.8 1200 2047 "2 * \$z0_num >= 65533 * \$det && 2 * \$z0_num < 65535 * \$det && $cot_inside" 1] \
    [list {3 15}   32767.0 -3.8 1200 2047 "2 * \$z0_num >= 65535 * \$det && \$z0_num < 32768 * \$det && $cot_inside" 0] \
    [list {3 15}  -32768.0  3.8 1200 2047 "2 * \$z0_num > -65537 * \$det && 2 * \$z0_num <= -65535 * \$det && $cot_inside" 1] \
    [list {3 15}  -32768.0  3.8 1200 2047 "2 * \$z0_num <= -65537 * \$det && \$z0_num > -32769 * \$det && $cot_inside" 0] \
    [list {0 4 8 12} -34000.0 4.5  0 2047 "\$cot_num > 32768 * \$det && \$z0_num < -32769 * \$det" 0] \
]

rng::seed 0x5EED0005
set beats {}
set id 0xA0
foreach case $range_cases {
    lassign $case layers z0 cot curv_low curv_high condition fit_ok
    lassign [search_line $table_a $layers $z0 $cot $curv_low $curv_high $condition $fit_ok] phi0 curv words
    lappend beats {*}[track_beats $id $phi0 $curv $words]
    incr id
}
write_set range "refit quotients at and beyond the 16-bit limits" $table_a $beats

# ------------------------------------------------------------------------------
# random
# ------------------------------------------------------------------------------

proc random_signed {limit} {
    expr {[rng::pick {-1 1}] * [rng::int 0 $limit]}
}

# Layer kinds: chamber-like, every field at random, s on a multiple of
# 8192 (so refit quotients can end in exactly one half), and small s and z.
proc random_layer {kind} {
    global pi curv_unit
    set W0 [rng::int 0 65535]
    set KP [rng::int -32768 32767]
    switch $kind {
        chamber {
            set radius [rng::real 20.0 100.0]
            set tangent [expr {[rng::pick {-1 1}] * [rng::real 0.04 0.08]}]
            set pitch [expr {$pi / 2.0 / [rng::int 128 512]}]
            set S0 [expr {round(64.0 * $radius)}]
            set KS [expr {round(4096.0 * 64.0 * 2048.0 * $curv_unit * $curv_unit * pow($radius, 3) / 24.0)}]
            set WP [expr {round($pitch * 1048576.0 / (2.0 * $pi))}]
            set KP [expr {round(4096.0 * $curv_unit * $radius / 2.0 * 65536.0 / (2.0 * $pi))}]
            set KZ [expr {round(256.0 * 64.0 * (2.0 * $pi / 65536.0) * $radius / $tangent)}]
            set KD [expr {round(1024.0 / $tangent)}]
        }
        wide {
            set S0 [rng::int -32768 32767]
            set KS [rng::int -32768 32767]
            set WP [rng::int 0 65535]
            set KZ [rng::int -32768 32767]
            set KD [rng::int -32768 32767]
        }
        half {
            set S0 [rng::pick {-16384 -8192 0 8192 16384}]
            set KS 0
            set WP [rng::int 0 4096]
            set KZ [random_signed 512]
            set KD [random_signed 8192]
        }
        small {
            set S0 [random_signed 256]
            set KS [random_signed 2000]
            set WP [rng::int 0 65535]
            set KZ [random_signed 300]
            set KD [random_signed 32767]
        }
    }
    list $S0 $KS $W0 $WP $KP $KZ $KD
}

# Edge conditions met by a track, from its fields and its model result.
proc track_features {table header words result} {
    set features {}
    set phi0 [dict get $header phi0]
    set curv [dict get $header curv]
    if {[llength $words] == 0} {
        lappend features no_hits
    }
    if {[dict get $result dropped]} {
        lappend features dropped
    }
    foreach word $words {
        set constants [czf::layer_constants $table [expr {$word & 0xF}]]
        dict with constants {}
        set wire [expr {($word >> 4) & 0x3FF}]
        set drift [expr {($word >> 14) & 0x1FF}]
        if {$word >> 23} {
            lappend features ignored_bits
        }
        set phi_wire [expr {$W0 + (($wire * $WP) >> 4)}]
        set phi_track [expr {16 * $phi0 - (($curv * $KP) >> 12)}]
        if {$phi_wire > 65535} {
            lappend features wire_phi_wrap
        }
        if {$phi_track < 0 || $phi_track > 65535} {
            lappend features track_phi_wrap
        }
        set difference [expr {($phi_track & 0xFFFF) - ($phi_wire & 0xFFFF)}]
        if {$difference < -32768 || $difference > 32767} {
            lappend features dphi_wrap
        }
        set zc [expr {([czf::signed $difference 16] * $KZ) >> 8}]
        set dz [expr {($drift * $KD) >> 12}]
        if {$zc - $dz != [czf::sat16 [expr {$zc - $dz}]] || $zc + $dz != [czf::sat16 [expr {$zc + $dz}]]} {
            lappend features z_saturated
        }
        set s [expr {$S0 + (((($curv * $curv) >> 11) * $KS) >> 12)}]
        if {$s != [czf::sat16 $s]} {
            lappend features s_saturated
        }
        if {[czf::sat16 $s] < 0} {
            lappend features s_negative
        }
    }
    set count [dict get $result count]
    lappend features count_$count
    if {$count > 0} {
        if {[dict get $result col] == 0} {
            lappend features peak_column_0
        }
        if {[dict get $result col] == 31} {
            lappend features peak_column_31
        }
        if {[dict get $result bin] == 0} {
            lappend features peak_bin_0
        }
        if {[dict get $result bin] == 63} {
            lappend features peak_bin_63
        }
        if {[dict get $result ties]} {
            lappend features refit_tie
        }
        set n [dict get $result n]
        set det [dict get $result det]
        if {$n < 2} {
            lappend features single_superlayer
        } elseif {$det == 0} {
            lappend features zero_det
        } else {
            if {(2 * [dict get $result z0_num]) % (2 * $det) == $det} {
                lappend features z0_half
            }
            if {(2 * [dict get $result cot_num]) % (2 * $det) == $det} {
                lappend features cot_half
            }
            if {![dict get $result fit_ok]} {
                lappend features out_of_range
            }
        }
        if {[dict get $result fit_ok]} {
            lappend features fit_ok
            if {[dict get $result z0] < 0} {
                lappend features z0_negative
            }
            if {[dict get $result cot] < 0} {
                lappend features cot_negative
            }
        }
    }
    return $features
}

rng::seed 0x5EED0006
set kinds {}
foreach kind {chamber wide half small} repeat {6 3 4 3} {
    lappend kinds {*}[lrepeat $repeat $kind]
}
set table_random {}
set layer_kinds {}
while {[llength $kinds]} {
    set index [rng::int 0 [expr {[llength $kinds] - 1}]]
    set kind [lindex $kinds $index]
    set kinds [lreplace $kinds $index $index]
    lappend layer_kinds $kind
    lappend table_random {*}[czf::pack_layer {*}[random_layer $kind]]
}

# Wire and drift of any layer that bring a candidate nearest z.
proc place_any {table layer phi0 curv z} {
    set constants [czf::layer_constants $table $layer]
    set KD [dict get $constants KD]
    set best {}
    if {[dict get $constants KZ] == 0 || [dict get $constants WP] == 0} {
        set estimate [rng::int 0 1023]
    } else {
        set estimate [expr {round([crossing_wire $table $layer $phi0 $curv $z])}]
    }
    for {set wire [expr {$estimate - 2}]} {$wire <= $estimate + 2} {incr wire} {
        if {$wire < 0 || $wire > 1023} {
            continue
        }
        set zc [lindex [czf::transform $constants $phi0 $curv $wire 0] 1]
        set guess 0
        if {$KD != 0} {
            set guess [expr {int(abs($z - $zc) * 4096 / abs($KD))}]
        }
        for {set drift [expr {$guess - 1}]} {$drift <= $guess + 1} {incr drift} {
            if {$drift < 0 || $drift > 511} {
                continue
            }
            lassign [czf::transform $constants $phi0 $curv $wire $drift] s zl zr
            set error [expr {min(abs($zl - $z), abs($zr - $z))}]
            if {$best eq {} || $error < [lindex $best 2]} {
                set best [list $wire $drift $error]
            }
        }
    }
    if {$best eq {}} {
        return [list [rng::int 0 1023] [rng::int 0 511]]
    }
    lrange $best 0 1
}

# Random pool. One track in three puts its hits near a random line, and
# half the chamber-layer hits of the others are put near a random z, so
# that candidates reach the histogram and peaks above 2 occur.
set pool {}
for {set index 0} {$index < 600} {incr index} {
    set phi0 [rng::int 0 4095]
    set curv [rng::int -2048 2047]
    set words {}
    set hit_count [rng::int 0 8]
    set on_line [expr {[rng::int 0 2] == 0}]
    set z0 [rng::real -4000.0 4000.0]
    set cot [rng::real -0.95 0.95]
    for {set hit 0} {$hit < $hit_count} {incr hit} {
        set layer [rng::int 0 15]
        set wire [rng::int 0 1023]
        set drift [rng::int 0 511]
        if {$on_line} {
            set z [expr {$z0 + [true_z $table_random $layer $curv 0.0 $cot] + [random_signed 20]}]
            lassign [place_any $table_random $layer $phi0 $curv $z] wire drift
        } elseif {[lindex $layer_kinds $layer] eq "chamber" && [rng::int 0 1]} {
            set estimate [crossing_wire $table_random $layer $phi0 $curv [rng::real -9600.0 9600.0]]
            set wire [expr {min(1023, max(0, round($estimate) + [rng::int -2 2]))}]
            set drift [rng::int 0 63]
        }
        lappend words [czf::hit_word $layer $wire $drift [rng::int 0 511]]
    }
    set header [dict create id 0 phi0 $phi0 curv $curv]
    set result [lindex [czf::run $table_random [track_beats 0 $phi0 $curv $words]] 0]
    lappend pool [list $phi0 $curv $words [track_features $table_random $header $words $result]]
}

# Take the first pool track for each edge condition, then fill in order.
set wanted {no_hits dropped ignored_bits wire_phi_wrap track_phi_wrap dphi_wrap
    z_saturated s_saturated s_negative count_0 count_1 count_2 count_3 count_4
    peak_column_0 peak_column_31 peak_bin_0 peak_bin_63 refit_tie
    single_superlayer zero_det z0_half cot_half out_of_range fit_ok
    z0_negative cot_negative}
set chosen {}
set covered {}
foreach feature $wanted {
    if {$feature in $covered} {
        continue
    }
    set index 0
    foreach entry $pool {
        if {$index ni $chosen && $feature in [lindex $entry 3]} {
            lappend chosen $index
            lappend covered {*}[lindex $entry 3]
            break
        }
        incr index
    }
}
for {set index 0} {[llength $chosen] < 64} {incr index} {
    if {$index ni $chosen} {
        lappend chosen $index
        lappend covered {*}[lindex [lindex $pool $index] 3]
    }
}
set missing {}
foreach feature $wanted {
    if {$feature ni $covered} {
        lappend missing $feature
    }
}

set beats {}
set ids {}
foreach index [lsort -integer $chosen] {
    lassign [lindex $pool $index] phi0 curv words
    set id [rng::int 0 255]
    while {$id in $ids} {
        set id [rng::int 0 255]
    }
    lappend ids $id
    lappend beats {*}[track_beats $id $phi0 $curv $words]
}
write_set random "random fields and a random layer table" $table_random $beats
if {[llength $missing]} {
    puts "           not covered: $missing"
}

# ------------------------------------------------------------------------------
# swap and swap_b
# ------------------------------------------------------------------------------

rng::seed 0x5EED0007
lassign [good_tracks $table_a $geometry_a $all_layers 6 0xC0] beats rejected
write_set swap "tracks of table A ahead of a table write" $table_a $beats

rng::seed 0x5EED0008
lassign [good_tracks $table_b $geometry_b $all_layers 6 0xD0] beats rejected
write_set swap_b "tracks of table B after the table write" $table_b $beats

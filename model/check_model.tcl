# ==============================================================================
# check_model.tcl : hand-worked checks of the reference model
# ==============================================================================

source [file join [file dirname [info script]] czf_model.tcl]

set failures 0
set checks 0

proc expect {name got expected} {
    global failures checks
    incr checks
    if {$got ne $expected} {
        puts "FAIL $name: got $got, expected $expected"
        incr failures
    }
}

proc table_with {layers} {
    set table [lrepeat 64 0]
    foreach {layer constants} $layers {
        set table [lreplace $table [expr {4 * $layer}] [expr {4 * $layer + 3}] {*}[czf::pack_layer {*}$constants]]
    }
    return $table
}

# ------------------------------------------------------------------------------
# Rounding and saturation
# ------------------------------------------------------------------------------

expect "round 5/2"   [czf::round_div 5 2] 3
expect "round -5/2"  [czf::round_div -5 2] -3
expect "round 3/2"   [czf::round_div 3 2] 2
expect "round -3/2"  [czf::round_div -3 2] -2
expect "round 7/3"   [czf::round_div 7 3] 2
expect "round -7/3"  [czf::round_div -7 3] -2
expect "round -1/3"  [czf::round_div -1 3] 0
expect "round -2/3"  [czf::round_div -2 3] -1
expect "sat high"    [czf::sat16 40000] 32767
expect "sat low"     [czf::sat16 -40000] -32768

# ------------------------------------------------------------------------------
# Hit transform
# ------------------------------------------------------------------------------

# phi_w 400, phi_t 260, dphi -140, csq 4
set constants [czf::layer_constants [table_with {0 {1920 1024 100 1600 4096 512 4096}}] 0]
expect "transform positive" [czf::transform $constants 10 -100 3 20] {1921 -300 -260}

# zc floor(42000/256) = 164, dz floor(-21000/4096) = -6
set constants [czf::layer_constants [table_with {0 {1920 1024 100 1600 4096 -300 -3000}}] 0]
expect "transform negative" [czf::transform $constants 10 -100 3 7] {1921 170 158}

# phi_w wraps to 65510, dphi 32 - 65510 wraps to 58
set constants [czf::layer_constants [table_with {0 {0 0 65500 16 0 256 0}}] 0]
expect "transform wire wrap" [czf::transform $constants 2 0 10 0] {0 58 58}

# phi_t 0 - 5 wraps to 65531, read as -5
set constants [czf::layer_constants [table_with {0 {0 0 0 0 4096 256 0}}] 0]
expect "transform track wrap" [czf::transform $constants 0 5 0 0] {0 -5 -5}

# zc 4192128 and s 32767 + 16383 saturate
set constants [czf::layer_constants [table_with {0 {32767 32767 0 0 0 32767 100}}] 0]
expect "transform saturation" [czf::transform $constants 2047 -2048 0 0] {32767 32767 32767}

# ------------------------------------------------------------------------------
# Beat parsing and drops
# ------------------------------------------------------------------------------

expect "header fields" [czf::parse_header 0xFFF12345] {id 69 phi0 291 curv -1}

set words [list [czf::hit_word 0 1 2] [czf::hit_word 1 3 4] [czf::hit_word 2 5 6 511] [czf::hit_word 4 7 8]]
expect "third hit dropped" [czf::accept_hits $words] {{{0 1 2} {1 3 4} {4 7 8}} 1}

set words {}
foreach layer {0 1 4 5 8 9 12 13 14} {
    lappend words [czf::hit_word $layer 0 0]
}
expect "ninth hit dropped" [lindex [czf::accept_hits $words] 1] 1

# ------------------------------------------------------------------------------
# Whole tracks
# ------------------------------------------------------------------------------

# Points (0, 64) and (1024, 128). Peak tie at columns 16 and 17 of bin 32
# goes to 16. Neighbourhood weight 6, cot_c 256, z0_c round(512/6) = 85.
# Fit z0 64, cot 8192 / 16 = 512.
set table [table_with {0 {0 0 0 0 0 256 0} 4 {1024 0 65472 0 0 256 0}}]
set result [czf::evaluate $table {id 90 phi0 4 curv 0} {{0 0 0} {4 0 0}}]
expect "line col"    [dict get $result col] 16
expect "line bin"    [dict get $result bin] 32
expect "line weight" [dict get $result weight] 6
expect "line z0_c"   [dict get $result z0_c] 85
expect "line cot_c"  [dict get $result cot_c] 256
expect "line word"   [format %016X [dict get $result word]] 00009A020000405A

# Hit 0 gives 54 +- 10 at s 0, hit 1 gives 64 at s 64. Every column votes
# bin 32, peak (0, 32) with the left edge missing, cot_c -7680, z0_c 64.
# Residuals -10 and +10 tie, so the left candidate 54 is kept.
set table [table_with {0 {0 0 0 0 0 256 4096} 4 {64 0 0 0 0 256 0}}]
set result [czf::evaluate $table {id 7 phi0 4 curv 0} {{0 0 10} {4 0 0}}]
expect "left tie cot_c" [dict get $result cot_c] -7680
expect "left tie word"  [format %016X [dict get $result word]] 00009A0500003607

# Hit 0 (layer 1) gives 74 and hit 1 (layer 0) gives 54, both at s 0.
# The tie goes to hit 0, so z0 74 and cot -1280.
set table [table_with {0 {0 0 0 16 0 256 0} 1 {0 0 65526 0 0 256 0} 4 {64 0 0 0 0 256 0}}]
set result [czf::evaluate $table {id 8 phi0 4 curv 0} {{1 0 0} {0 10 0} {4 0 0}}]
expect "hit tie word" [format %016X [dict get $result word]] 00009AFB00004A08

# One superlayer at s 0 and z 64: count 1, n 1, centroid only.
set table [table_with {0 {0 0 0 0 0 256 0}}]
set result [czf::evaluate $table {id 1 phi0 4 curv 0} {{0 0 0}}]
expect "single word" [format %016X [dict get $result word]] 000009E200004001

# Two superlayers both at s 0 give D = 0, centroid with mask 3.
set table [table_with {0 {0 0 0 0 0 256 0} 4 {0 0 128 0 0 256 0}}]
set result [czf::evaluate $table {id 2 phi0 4 curv 0} {{0 0 0} {4 0 0}}]
expect "flat det"  [dict get $result det] 0
expect "flat word" [format %016X [dict get $result word]] 000019E200000002

# Empty histogram
expect "no hits" [format %016X [dict get [czf::evaluate $table {id 51 phi0 0 curv 0} {}] word]] 0000000000000033
set table [table_with {0 {0 0 0 0 0 256 0}}]
set result [czf::evaluate $table {id 52 phi0 512 curv 0} {{0 0 0}}]
expect "out of range" [format %016X [dict get $result word]] 0000000000000034

puts "check_model: $checks checks, $failures failures"
exit [expr {$failures != 0}]

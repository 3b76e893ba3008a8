# ==============================================================================
# cts.tcl : clock trunk, branches, tree and repair at both corners
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 3_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc master {name} {
    return [[ord::get_db] findMaster $name]
}

# ------------------------------------------------------------------------------
# Zones along x
# ------------------------------------------------------------------------------

# Bank column i holds banks 2i (north) and 2i+1 (south). A column's x span
# is its macros' span, widened to the middle of the gap to its neighbour.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_bank\[(\d+)\]} [plain_name $inst] -> bank]} {
        dict set macros $bank $inst
    }
}
proc span_of {bank} {
    set box [[dict get $::macros $bank] getBBox]
    return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
}
for {set column 0} {$column < 4} {incr column} {
    lassign [span_of [expr {2 * $column}]] left right
    dict set column_span $column [list $left $right]
}
set centre_left  [lindex [dict get $column_span 1] 1]
set centre_right [lindex [dict get $column_span 2] 0]
set west_split   [expr {([lindex [dict get $column_span 0] 1] + [lindex [dict get $column_span 1] 0]) / 2}]
set east_split   [expr {([lindex [dict get $column_span 2] 1] + [lindex [dict get $column_span 3] 0]) / 2}]

proc zone_at {x} {
    if {$x < $::west_split}   { return column_0 }
    if {$x < $::centre_left}  { return column_1 }
    if {$x < $::centre_right} { return centre }
    if {$x < $::east_split}   { return column_2 }
    return column_3
}

proc zone_x {zone} {
    if {$zone eq "centre"} {
        return [expr {($::centre_left + $::centre_right) / 2}]
    }
    lassign [dict get $::column_span [string index $zone end]] left right
    return [expr {($left + $right) / 2}]
}

set band_y [expr {[[$block getDieArea] dy] / 2.0 / $dbu}]

# ------------------------------------------------------------------------------
# Gate clones
# ------------------------------------------------------------------------------

# A clock gate named in CLOCK_GATE_CLONES (the low-power level's peak
# search gate, whose 601 registers spread over 1,400 um of the centre and
# columns 2 and 3) gets a clone for each zone of its registers. The gate
# keeps the zone with the most registers and moves to their centroid. Each
# clone takes the gate's inputs and the registers of its own zone, and
# stands at their centroid. With one gate the tree builder ran 620 um of
# wire to the far registers, which came 0.2 ns later than the rest of the
# tree and drew the leaf trim's target up with them.
#
# A gate named in CLOCK_GATE_CENTRE_SPLIT (revision 1.2's self-test gate)
# also splits the centre in a west and an east half, since the centre is
# 1,150 um wide and that gate's registers spread over all of it. In the first
# tree of that level the gate stood at the centroid of its 405 centre
# registers, and the read-out registers at the east end came 0.15 ns
# later than the rest, which drew the leaf trim's target up to 3.165 ns
# and gave 2,002 trim buffers.
set centre_split {}
if {[info exists ::env(CLOCK_GATE_CENTRE_SPLIT)]} {
    set centre_split $::env(CLOCK_GATE_CENTRE_SPLIT)
}
set centre_middle [expr {($centre_left + $centre_right) / 2}]

if {[info exists ::env(CLOCK_GATE_CLONES)]} {
    foreach gate_name $::env(CLOCK_GATE_CLONES) {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            utl::error FLW 53 "gate clones: no instance $gate_name"
        }
        set gclk [[$gate findITerm GCLK] getNet]
        set by_zone [dict create]
        foreach iterm [$gclk getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set zone [zone_at $x]
                if {$zone eq "centre" && [lsearch -exact $centre_split $gate_name] >= 0} {
                    set zone [expr {$x < $centre_middle ? "centre_west" : "centre_east"}]
                }
                dict lappend by_zone $zone [list $iterm $x $y]
            }
        }
        set home ""
        dict for {zone sinks} $by_zone {
            if {$home eq "" || [llength $sinks] > [llength [dict get $by_zone $home]]} {
                set home $zone
            }
        }
        dict for {zone sinks} $by_zone {
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $sinks {
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            set x [expr {round($sum_x / [llength $sinks] * $dbu)}]
            set y [expr {round($sum_y / [llength $sinks] * $dbu)}]
            if {$zone eq $home} {
                $gate setLocation $x $y
                puts [format "clock gate %s: %d registers in %s" $gate_name [llength $sinks] $zone]
                continue
            }
            set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$zone]
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gclk getName]_$zone]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $sinks {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            puts [format "clock gate %s: clone %s with %d registers" $gate_name ${gate_name}_$zone [llength $sinks]]
        }
    }
    detailed_placement
}

# ------------------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------------------

proc add_buffer {name cell x y input} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# A chain of count buffers of the balance cell ahead of pin, beside its
# instance, each named PREFIX_N with N taken from the counter variable.
proc delay_ahead {pin count prefix counter} {
    upvar #0 $counter number
    lassign [[$pin getInst] getLocation] x y
    set net [$pin getNet]
    for {set index 0} {$index < $count} {incr index} {
        incr number
        set net [add_buffer ${prefix}_$number $::balance_cell \
            [expr {$x / double($::dbu)}] [expr {$y / double($::dbu) + 4}] $net]
    }
    $pin disconnect
    $pin connect $net
}

# sinks of the clock port, before any change
set clk_net [[$block findBTerm clk] getNet]
set clk_sinks [$clk_net getITerms]

# The clock enters on the west and runs along the middle of the band to the
# centre in repeated steps of at most 400 um. From there it splits in
# three: west to the pair of columns 0 and 1, the centre, and east to the
# pair 2 and 3. Each split has the same number of stages, so the taps are
# balanced by depth.
set trunk_cell  sg13g2_buf_16
set centre_x    [zone_x centre]
set step_um     400.0
set steps       [expr {int(ceil($centre_x / $step_um))}]

set net [add_buffer clk_trunk_entry $trunk_cell 12.0 $band_y $clk_net]
for {set step 1} {$step < $steps} {incr step} {
    set net [add_buffer clk_trunk_$step $trunk_cell [expr {$step * $centre_x / $steps}] $band_y $net]
}
set root [add_buffer clk_trunk_root $trunk_cell $centre_x $band_y $net]

set west_pair  [expr {([zone_x column_0] + [zone_x column_1]) / 2}]
set east_pair  [expr {([zone_x column_2] + [zone_x column_3]) / 2}]
set net_west   [add_buffer clk_split_west $trunk_cell [expr {($centre_x + $west_pair) / 2}] $band_y $root]
set net_east   [add_buffer clk_split_east $trunk_cell [expr {($centre_x + $east_pair) / 2}] $band_y $root]
set net_centre [add_buffer clk_split_centre $trunk_cell $centre_x [expr {$band_y - 20}] $root]
set net_west   [add_buffer clk_pair_west $trunk_cell $west_pair $band_y $net_west]
set net_east   [add_buffer clk_pair_east $trunk_cell $east_pair $band_y $net_east]
set net_centre [add_buffer clk_pair_centre $trunk_cell $centre_x [expr {$band_y - 40}] $net_centre]

set tap_net [dict create]
foreach {zone parent} [list column_0 $net_west column_1 $net_west centre $net_centre \
                            column_2 $net_east column_3 $net_east] {
    dict set tap_net $zone [add_buffer clk_tap_$zone $trunk_cell [zone_x $zone] $band_y $parent]
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# Each tap drives a branch for each of its two banks and one for the rest
# of its zone. A bank's branch carries its slice registers, and after the
# tree also the macro's clock pins. Clock gates hang on branches of their
# own, so that a gate gets its clock ahead of the registers of its zone
# and the gated registers are not clocked a gate and a tree later.
set macro_clock_pins [dict create]
set branch_of [dict create]
foreach iterm $clk_sinks {
    set inst [$iterm getInst]
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock]} {
        regexp {^g_bank\[(\d+)\]} $name -> bank
        dict lappend macro_clock_pins $bank $iterm
        $iterm disconnect
        continue
    }
    set box [$inst getBBox]
    set key [zone_at [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    if {[regexp {^g_bank\[(\d+)\]\.bank_ctrl/} $name -> bank] && [$inst getPlacementStatus] eq "FIRM"} {
        set key bank_$bank
    } elseif {[regexp {^g_lane\[(\d+)\]\.vote_lane/} $name -> bank]} {
        set key bank_$bank
    }
    set kind [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "gates" : "branch"}]
    dict lappend branch_of clk_${kind}_$key $iterm
}

set branch_net [dict create]
foreach branch [lsort [dict keys $branch_of]] {
    regexp {^clk_(branch|gates)_(.*)$} $branch -> kind key
    if {[regexp {^bank_(\d+)$} $key -> bank]} {
        set zone column_[expr {$bank / 2}]
        set y [expr {$bank % 2 == 0 ? $band_y + 120 : $band_y - 120}]
    } else {
        set zone $key
        set y [expr {$band_y + 20}]
    }
    set cell [expr {$kind eq "gates" ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set net [add_buffer $branch $cell [zone_x $zone] $y [dict get $tap_net $zone]]
    dict set branch_net $branch $net
    foreach iterm [dict get $branch_of $branch] {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "clock branch %-22s %5d sinks" $branch [llength [dict get $branch_of $branch]]]
}

detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Trees are built below the branches, below every clock gate and on
# cfg_clk. The trunk and taps are left as placed. The cluster size keeps
# every clock net within the library's fanout limit of 8.
set tree_nets {}
dict for {key net} $branch_net {
    lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]

clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 200 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The tree builder can leave a root with more loads than the library's
# limit of 8. Such loads are split by x into groups of 8, each behind a
# buffer of its own.
set split_count 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
        }
        incr split_count
        set output [add_buffer clk_fanout_$split_count sg13g2_buf_8 \
            [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}] $net]
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $output
        }
    }
    puts "clock fanout: [$net getName] had [llength $loads] loads"
}

# ------------------------------------------------------------------------------
# Sinks hung above the leaves
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

proc fanout_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The tree builder hangs some sinks on a net that also drives the next
# level's buffers, so they are clocked a buffer early: in r10 these were
# the earliest sinks, 0.10 to 0.25 ns ahead of the rest. Each such sink
# moves to the nearest of its net's buffers whose own net drives sinks only
# and has room under the fanout limit of 8, or, where none has room, to a
# buffer of its own placed beside it.
proc is_clock_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

proc leaf_with_room {iterm} {
    set net [[$iterm getInst] findITerm X]
    if {$net eq "NULL" || [$net getNet] eq "NULL"} {
        return ""
    }
    set net [$net getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_clock_cell [$load getInst]]} {
            return ""
        }
    }
    return [expr {[fanout_of $net] < 8 ? $net : ""}]
}

set hoisted_moved 0
set hoisted_buffered 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || !([is_clock_cell $driver]
        && [regexp {^(clkbuf_|clk_)} [$driver getName]] || [[$driver getMaster] getName] eq "sg13g2_slgcp_1")} {
        continue
    }
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_clock_cell [$iterm getInst]]} {
            lappend buffers $iterm
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    if {[llength $buffers] == 0 || [llength $sinks] == 0} {
        continue
    }
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        set best ""
        set best_distance 1e18
        foreach buffer $buffers {
            set leaf [leaf_with_room $buffer]
            if {$leaf eq ""} {
                continue
            }
            lassign [[$buffer getInst] getLocation] x y
            set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $leaf
            }
        }
        $sink disconnect
        if {$best ne ""} {
            $sink connect $best
            incr hoisted_moved
        } else {
            incr hoisted_buffered
            set output [add_buffer clk_hoisted_$hoisted_buffered sg13g2_buf_2 \
                [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu) + 4}] $net]
            $sink connect $output
        }
    }
}
puts "clock sinks hung above the leaves: $hoisted_moved moved to a leaf, $hoisted_buffered given a buffer"

detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Each macro's clock pins join the tree of the bank's slice registers at
# the depth of those registers: behind a buffer of their own, driven from
# the parent of the nearest leaf, or on the nearest leaf net itself where
# every parent is full and that leaf has room for both pins.
dict for {bank pins} $macro_clock_pins {
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

    set best {}
    set best_leaf {}
    set best_distance 1e9
    set leaf_distance 1e9
    set parents {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {![string match "g_bank\\\[$bank\\\].bank_ctrl/*" $name] || [$inst getPlacementStatus] ne "FIRM"} {
            continue
        }
        set leaf_net [[$inst findITerm CLK] getNet]
        set leaf [driver_of $leaf_net]
        if {$leaf eq "" || [[$leaf getMaster] getName] eq "sg13g2_slgcp_1"} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
        set parent [[$leaf findITerm A] getNet]
        lappend parents [list $distance $parent]
        if {[fanout_of $parent] < 8 && $distance < $best_distance} {
            set best_distance $distance
            set best $parent
        }
        if {[fanout_of $leaf_net] <= 8 - [llength $pins] && $distance < $leaf_distance} {
            set leaf_distance $distance
            set best_leaf $leaf_net
        }
    }

    # a leaf with room takes the pins itself where no parent has room
    if {$best eq "" && $best_leaf ne ""} {
        foreach iterm $pins {
            $iterm connect $best_leaf
        }
        puts "clock macro bank $bank: [llength $pins] pins on leaf [$best_leaf getName]"
        continue
    }

    # With its BIST clocks on clk a macro has four clock pins, and where
    # neither a parent nor a leaf has room for them they take a buffer of
    # their own at the leaves' depth, fed by a second buffer from the net
    # above the nearest full parent. The released levels never come here.
    if {$best eq "" && [llength $pins] > 2} {
        set fed 0
        foreach candidate [lsort -real -index 0 $parents] {
            set parent_driver [driver_of [lindex $candidate 1]]
            if {$parent_driver eq "" || [$parent_driver findITerm A] eq "NULL"} {
                continue
            }
            set above [[$parent_driver findITerm A] getNet]
            if {$above ne "NULL" && [fanout_of $above] < 8} {
                set offset [expr {$bank % 2 == 0 ? -10.0 : 10.0}]
                set feed [add_buffer clk_macro_feed_$bank sg13g2_buf_4 $pin_x [expr {$pin_y + 2 * $offset}] $above]
                set net [add_buffer clk_macro_bank_$bank sg13g2_buf_4 $pin_x [expr {$pin_y + $offset}] $feed]
                foreach iterm $pins {
                    $iterm connect $net
                }
                puts "clock macro bank $bank: [llength $pins] pins from [$above getName] through two buffers"
                set fed 1
                break
            }
        }
        if {$fed} {
            continue
        }
    }
    if {$best eq ""} {
        utl::error FLW 50 "bank $bank: no leaf of its slice registers with room for the macro clock"
    }
    set offset [expr {$bank % 2 == 0 ? -10.0 : 10.0}]
    set net [add_buffer clk_macro_bank_$bank sg13g2_buf_4 $pin_x [expr {$pin_y + $offset}] $best]
    foreach iterm $pins {
        $iterm connect $net
    }
    puts "clock macro bank $bank: [llength $pins] pins from [$best getName]"
}

detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# The trees below the branches and gates differ in depth. Each register
# branch and each clock gate is a group. The target is the latest group's
# mean arrival at the slow corner in the first round, and it stays fixed:
# a group whose mean is early by more than 60 ps gets, ahead of its input,
# the number of buffers whose delay comes nearest its lag, so that no group
# passes the target by more than half a buffer. (A target taken afresh each
# round, with at least one buffer for each early group, let every round's
# overshoot become the next target: in r10 the latest group moved from
# 2.877 to 3.141 ns in ten rounds and 39 groups were still early.)
source [file dirname [info script]]/clock_tree.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set groups [dict create]
foreach inst [$block getInsts] {
    if {[string match clk_branch_* [$inst getName]]} {
        dict set groups [$inst getName] [list [$inst findITerm A] [clock_sinks_below [[$inst findITerm X] getNet]]]
    } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        dict set groups [plain_name $inst] [list [$inst findITerm CLK] [clock_sinks_below [[$inst findITerm GCLK] getNet]]]
    }
}

proc group_means {{corner slow}} {
    set by_name [clock_arrivals clk]
    set means [dict create]
    dict for {group entry} $::groups {
        set figures [clock_group_figures $by_name [lindex $entry 1]]
        if {[dict exists $figures $corner]} {
            dict set means $group [lindex [dict get $figures $corner] 1]
        }
    }
    return $means
}

set balance_cell sg13g2_buf_2
set step        120e-12
set tolerance   60e-12
set delay_count 0
set target      ""

# The low-power level balances its groups at slow and fast together
# (CLOCK_BALANCE_CORNERS), because its gated groups differ in depth and
# wire and a balance at slow alone left a derivative's group means 0.10 ns
# apart at fast. A group gets the buffer count that leaves the smaller
# share of the skew budget (0.39 ns slow, 0.17 ns fast) at its worse
# corner, without passing the slow target by more than 60 ps; a buffer of
# the balance cell takes about 120 ps at slow and 50 ps at fast. A group
# allowed past the slow target drew the leaf trim's target up with it,
# and 1,126 leaves were padded in the trial. The fast target is no limit,
# because gated and deep groups come later at slow than their fast
# arrival predicts: held under both targets, the low-power level's groups
# stood 0.20 ns apart at slow and 0.03 ns at fast, and took 837 leaf trim
# buffers.
set balance_corners slow
if {[info exists ::env(CLOCK_BALANCE_CORNERS)] && $::env(CLOCK_BALANCE_CORNERS) ne ""} {
    set balance_corners $::env(CLOCK_BALANCE_CORNERS)
}
if {$balance_corners eq "slow"} {
    for {set round 1} {$round <= 6} {incr round} {
        set means [group_means]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set early 0
        set added 0
        dict for {group mean} $means {
            set lag [expr {$target - $mean}]
            if {$lag <= $tolerance} {
                continue
            }
            set count [expr {int(round($lag / $step))}]
            if {$count == 0} {
                continue
            }
            delay_ahead [lindex [dict get $groups $group] 0] $count clk_delay delay_count
            incr early
            incr added $count
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set earliest [tcl::mathfunc::min {*}[dict values $means]]
        puts [format "clock balance round %2d: target %.3f ns, group means %.3f to %.3f ns, %d groups given %d buffers" \
            $round [expr {$target * 1e9}] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] $early $added]
        if {$early == 0} {
            break
        }
        estimate_parasitics -placement
    }
} else {
    set corner_step   [dict create slow 120e-12 fast 50e-12]
    set corner_budget [dict create slow 0.39e-9 fast 0.17e-9]
    set corner_tolerance [dict create slow 60e-12 fast 1e-9]
    set corner_target [dict create]
    for {set round 1} {$round <= 6} {incr round} {
        set corner_means [dict create]
        foreach corner $balance_corners {
            dict set corner_means $corner [group_means $corner]
            if {![dict exists $corner_target $corner]} {
                dict set corner_target $corner [tcl::mathfunc::max {*}[dict values [dict get $corner_means $corner]]]
            }
        }
        set early 0
        set added 0
        dict for {group entry} $groups {
            set best_count 0
            set best_share 1e9
            for {set count 0} {$count <= 12} {incr count} {
                set share 0.0
                foreach corner $balance_corners {
                    set lag [expr {[dict get $corner_target $corner] - [dict get $corner_means $corner $group]}]
                    set left [expr {$lag - $count * [dict get $corner_step $corner]}]
                    if {$count > 0 && $left < -[dict get $corner_tolerance $corner]} {
                        set share 1e9
                    }
                    set share [expr {max($share, abs($left) / [dict get $corner_budget $corner])}]
                }
                if {$share < $best_share - 1e-6} {
                    set best_share $share
                    set best_count $count
                }
            }
            if {$best_count == 0} {
                continue
            }
            delay_ahead [lindex $entry 0] $best_count clk_delay delay_count
            incr early
            incr added $best_count
        }
        foreach corner $balance_corners {
            set values [dict values [dict get $corner_means $corner]]
            puts [format "clock balance round %2d %-4s: target %.3f ns, group means %.3f to %.3f ns" \
                $round $corner [expr {[dict get $corner_target $corner] * 1e9}] \
                [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]
        }
        puts "clock balance round $round: $early groups given $added buffers"
        if {$early == 0} {
            break
        }
        estimate_parasitics -placement
    }
    estimate_parasitics -placement
    foreach corner $balance_corners {
        dict set corner_means $corner [group_means $corner]
    }
    dict for {group entry} $groups {
        set line [format "clock group %-44s" $group]
        foreach corner $balance_corners {
            append line [format " %s %.3f ns" $corner [expr {[dict get $corner_means $corner $group] * 1e9}]]
        }
        puts $line
    }
}
puts "clock balance: $delay_count buffers"

# ------------------------------------------------------------------------------
# Leaf trim
# ------------------------------------------------------------------------------

# Inside a group the tree builder leaves the leaves apart by up to 0.27 ns
# at the slow corner (the centre's branch and gates in r10), which the
# group balance does not see. Each leaf driver (the buffer or clock gate
# that drives sinks directly) is timed by the mean arrival of its sinks at
# slow. A leaf earlier than the latest leaf by more than the window gets
# buffers ahead of its input, the number whose delay brings it nearest
# the middle of the window. The window keeps the spread at placement well
# inside the skew budget of 0.39 ns (Caulk-ZF specification, section 9.2),
# since extraction and the routed repairs widen it.
proc leaf_means {} {
    set arrivals [::clock_arrival::latencies]
    set sums [dict create]
    dict for {pin corners} [dict get $arrivals clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [lindex [split [sta::get_full_name $pin] /] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 51 "leaf trim: no net at [sta::get_full_name $pin]"
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} {
            utl::error FLW 52 "leaf trim: no driver of [sta::get_full_name $pin]"
        }
        dict lappend sums [$driver getName] [dict get $corners slow]
    }
    set means [dict create]
    dict for {driver times} $sums {
        dict set means $driver [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# A driver that also feeds clock buffers or gates is no leaf: a buffer
# ahead of it would delay the leaves below it too.
proc pure_leaf {name} {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]
                && [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$load getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}

# The tree builder drives every leaf with sg13g2_buf_8, whose clock power
# is the largest group of the 1.1 block (specification, section 13.2).
# For the low-power level (CLOCK_LEAF_CELL) a leaf that is earlier than
# the latest leaf takes the smaller cell where its sinks then arrive no
# later than the latest leaf and no sink's slew passes the worst clock-pin
# slew of the tree as built, so the smaller cell stands in for some of the
# trim's buffers. Leaves swapped before the balance drew the trim's target
# up and took 1,791 trim buffers in the trial.
if {[info exists ::env(CLOCK_LEAF_CELL)] && $::env(CLOCK_LEAF_CELL) ne ""} {
    set leaf_cell $::env(CLOCK_LEAF_CELL)
    set means [leaf_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set worst_slew 0.0
    set candidates {}
    dict for {name mean} $means {
        set inst [$block findInst $name]
        set sinks {}
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend sinks [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            }
        }
        foreach sink $sinks {
            set worst_slew [expr {max($worst_slew, [get_property [get_pins $sink] slew_max])}]
        }
        if {[[$inst getMaster] getName] eq "sg13g2_buf_8" && [pure_leaf $name]} {
            lappend candidates [list $name $sinks]
        }
    }
    foreach candidate $candidates {
        replace_cell [lindex $candidate 0] $leaf_cell
    }

    # A leaf put back loads its parent again and delays its siblings, so
    # the check repeats until no swapped leaf is late.
    set kept 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        estimate_parasitics -placement
        set after [leaf_means]
        set reverted 0
        foreach candidate $candidates {
            lassign $candidate name sinks
            if {[[[$block findInst $name] getMaster] getName] ne $leaf_cell} {
                continue
            }
            set late [expr {[dict get $after $name] > $latest}]
            foreach sink $sinks {
                if {$late || [get_property [get_pins $sink] slew_max] > $worst_slew} {
                    set late 1
                    break
                }
            }
            if {$late} {
                replace_cell $name sg13g2_buf_8
                incr reverted
            }
        }
        incr kept $reverted
        if {$reverted == 0} {
            break
        }
    }
    puts [format "clock leaf drivers: %d of %d leaves given %s, %d kept sg13g2_buf_8, latest leaf %.3f ns, worst sink slew %.3f ns" \
        [expr {[llength $candidates] - $kept}] [llength $candidates] $leaf_cell $kept [expr {$latest * 1e9}] $worst_slew]
    estimate_parasitics -placement
}

# The low-power level narrows the window (CLOCK_LEAF_WINDOW, in ns), since
# its groups stand further apart at slow after the balance at both
# corners, and its skew at the tree was 0.25 ns against 1.0's 0.20 ns.
set leaf_window 0.14e-9
if {[info exists ::env(CLOCK_LEAF_WINDOW)] && $::env(CLOCK_LEAF_WINDOW) ne ""} {
    set leaf_window [expr {$::env(CLOCK_LEAF_WINDOW) * 1e-9}]
}
set leaf_count  0
set leaf_target ""
for {set round 1} {$round <= 3} {incr round} {
    set means [leaf_means]
    if {$leaf_target eq ""} {
        set leaf_target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set early 0
    set added 0
    dict for {name mean} $means {
        set lag [expr {$leaf_target - $mean}]
        if {$lag <= $leaf_window || ![pure_leaf $name]} {
            continue
        }
        set count [expr {int(round(($lag - $leaf_window / 2) / $step))}]
        if {$count == 0} {
            continue
        }
        set inst [$block findInst $name]
        set input [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        delay_ahead [$inst findITerm $input] $count clk_leaf_delay leaf_count
        incr early
        incr added $count
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "clock leaf trim round %d: target %.3f ns, %d leaves at %.3f to %.3f ns, %d leaves given %d buffers" \
        $round [expr {$leaf_target * 1e9}] [dict size $means] [expr {$earliest * 1e9}] \
        [expr {$latest * 1e9}] $early $added]
    if {$early == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "clock leaf trim: $leaf_count buffers"

detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
require_constrained

puts "after tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one. The hold margin covers
# the macro inputs, whose hold is 0.27 to 0.32 ns at fast, and the change
# from placement estimates to extracted wires. Buffer removal is left out,
# because it joins loads past the fanout limit of 8.
apply_repair_limits
# Slew and capacitance with a margin of 20%, since the extracted wires
# load the drivers more than the estimates: in r06 bank 0's SRAM read
# enables came out at 0.68 ns against the pin limit of 0.595 ns.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 15

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# hold at the macro inputs, whose own hold is 0.27 to 0.32 ns at fast
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_cell"] \
    -filter "direction == input"]
foreach corner {slow fast} {
    set path [find_timing_paths -to $macro_inputs -path_delay min -scenes $corner -group_path_count 1]
    puts [format "macro inputs hold slack %s %.3f ns" $corner [get_property [lindex $path 0] slack]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 4_cts

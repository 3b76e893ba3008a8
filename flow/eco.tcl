# ==============================================================================
# eco.tcl : hold and slew repair on the routed database
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extraction.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/macro_diodes.tcl

set ::clock_tree_built 1
load_stage 5_2_route

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

proc report_routed {label} {
    puts "$label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# extracted in a session of its own (extract.tcl)
read_corner_spefs $pnr_dir/5_2_route.spef
report_routed "routed, before the ECO"

# Hold is repaired to 0.04 ns at both corners, since the change from the
# placement estimates to extracted wires left r06 one endpoint at -0.057 ns.
set hold_margin 0.04

# Only the limits of Liberty and the SDC are repaired here, as sign-off
# reads them. With the flow's fanout limit the router's antenna diodes
# counted as loads, and splitting such a reset net on extracted wires left
# a single-drive buffer on 0.4 pF in r07.
# Sign-off holds the slew at every clock pin to 150 ps at the typical
# corner, about 200 ps at slow. A leaf buffer whose sinks pass 180 ps at
# slow is sized up (in r08 one gated lane clock had 159 ps at typical).
set clock_slew_limit 0.18
set slow_clock_drivers [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict set slow_clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
}
puts "eco: [dict size $slow_clock_drivers] clock drivers over $clock_slew_limit ns at their sinks"

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns, %d slew or capacitance violations" \
    $worst_setup $worst_hold $electrical]

# A level that balances its clock at slow and fast (CLOCK_BALANCE_CORNERS,
# the low-power level) always takes the tap balance below.
set tap_balance [expr {[info exists ::env(CLOCK_BALANCE_CORNERS)] && $::env(CLOCK_BALANCE_CORNERS) ne ""}]

if {$worst_setup >= 0 && $worst_hold >= $hold_margin && $electrical == 0
    && [dict size $slow_clock_drivers] == 0 && !$tap_balance} {
    puts "eco: nothing to repair"
    save_stage 5_3_eco
    return
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10

# The new nets have no extracted wires in this session, so the setup
# repair below times them on a wire load model. In run r65 a sg13g2_buf_1
# that this repair put on the centre's reset net drove 0.11 pF at 0.70 ns
# of slew once routed, and the reset bound failed by 0.42 ns. A level that
# sets ECO_FANOUT_CELL (revision 1.2) gives every buffer inserted here at
# least that cell.
if {[info exists ::env(ECO_FANOUT_CELL)] && $::env(ECO_FANOUT_CELL) ne ""} {
    set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set smallest [lsearch -exact $buffer_sizes $::env(ECO_FANOUT_CELL)]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $buffer_sizes $master]
        if {![dict exists $before $name] && $index >= 0 && $index < $smallest} {
            replace_cell [get_cells $name] $::env(ECO_FANOUT_CELL)
            puts "eco: $name $master to $::env(ECO_FANOUT_CELL)"
        }
    }
}

# clock leaf buffers, one size up
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach name [dict keys $slow_clock_drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        utl::error FLW 81 "clock driver $name ($master) has no larger buffer"
    }
    replace_cell $cell [lindex $sizes [expr {$index + 1}]]
    puts "eco: $name $master to [lindex $sizes [expr {$index + 1}]]"
}

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------

# The tree is balanced on placement estimates. On the low-power level's
# extracted wires (run r49) the groups of the two east taps came 0.14 to
# 0.21 ns earlier at slow than on the estimates and those of the west
# 0.01 to 0.08 ns, which took the skew from 0.250 to 0.417 ns at slow and
# from 0.167 to 0.202 ns at fast. Each tap gets, ahead of its input, 0 to
# 3 buffers of sg13g2_buf_2 (about 120 ps at slow and 50 ps at fast), the
# counts that leave the smaller share of the skew budget (0.39 ns slow,
# 0.17 ns fast) at the worse corner over all sinks. The arrivals are
# taken on the routed wires without the corner scaling, as the clock
# check reads them; balanced on the scaled wires of the repair (run r49,
# means alone) the centre came 0.15 ns late.
if {$tap_balance} {
    source [file dirname [info script]]/clock_tree.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $pnr_dir/5_2_route.spef
    }
    set by_name [clock_arrivals clk]
    set zones {column_0 column_1 centre column_2 column_3}
    set tap_range [dict create]
    foreach zone $zones {
        set tap [$block findInst clk_tap_$zone]
        if {$tap eq "NULL"} {
            utl::error FLW 82 "tap balance: no clk_tap_$zone"
        }
        set sinks [clock_sinks_below [[$tap findITerm X] getNet]]
        foreach corner {slow fast} {
            set values {}
            foreach sink $sinks {
                if {[dict exists $by_name $sink $corner]} {
                    lappend values [dict get $by_name $sink $corner]
                }
            }
            if {[llength $values] == 0} {
                utl::error FLW 83 "tap balance: no $corner arrivals below clk_tap_$zone"
            }
            dict set tap_range $zone $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        puts [format "eco: tap %-8s slow %.3f to %.3f ns, fast %.3f to %.3f ns" $zone \
            {*}[lmap value [concat [dict get $tap_range $zone slow] [dict get $tap_range $zone fast]] {expr {$value * 1e9}}]]
    }

    set tap_step   [dict create slow 120e-12 fast 50e-12]
    set tap_budget [dict create slow 0.39e-9 fast 0.17e-9]
    set best_counts {}
    set best_share 1e9
    set best_total 0
    for {set code 0} {$code < 1024} {incr code} {
        set counts {}
        for {set index 0} {$index < 5} {incr index} {
            lappend counts [expr {($code >> (2 * $index)) & 3}]
        }
        set share 0.0
        foreach corner {slow fast} {
            set low 1.0
            set high 0.0
            foreach zone $zones count $counts {
                lassign [dict get $tap_range $zone $corner] minimum maximum
                set shift [expr {$count * [dict get $tap_step $corner]}]
                set low [expr {min($low, $minimum + $shift)}]
                set high [expr {max($high, $maximum + $shift)}]
            }
            set share [expr {max($share, ($high - $low) / [dict get $tap_budget $corner])}]
        }
        set total [tcl::mathop::+ {*}$counts]
        if {$share < $best_share - 1e-6 || (abs($share - $best_share) <= 1e-6 && $total < $best_total)} {
            set best_share $share
            set best_counts $counts
            set best_total $total
        }
    }
    puts [format "eco: tap buffers %s, %.2f of the skew budget at the worse corner" $best_counts $best_share]

    set tap_buffers 0
    set dbu [$block getDbUnitsPerMicron]
    foreach zone $zones count $best_counts {
        set pin [[$block findInst clk_tap_$zone] findITerm A]
        lassign [[$pin getInst] getLocation] x y
        set net [$pin getNet]
        for {set index 0} {$index < $count} {incr index} {
            incr tap_buffers
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clk_tap_delay_$tap_buffers]
            $buffer setLocation $x [expr {$y + round(4 * ($index + 1) * $dbu)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block clk_tap_delay_${tap_buffers}_out]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
        }
        if {$count > 0} {
            $pin disconnect
            $pin connect $net
        }
    }
    read_corner_spefs $pnr_dir/5_2_route.spef
    puts "eco: tap balance, $tap_buffers buffers"
}

# ------------------------------------------------------------------------------
# Branch trim
# ------------------------------------------------------------------------------

# Within a zone the tree is also balanced on placement estimates. On
# revision 1.2's routed wires (run r69) the five leaves of one slot word's
# gate came 0.05 to 0.09 ns after every other sink at slow, bank 3's macro
# pins 2 ps over the fast budget and one leaf of the self-test gate 0.03 ns
# before the rest, so the skew was 0.451 / 0.172 ns against 0.39 / 0.17 ns.
# A level that sets ECO_BRANCH_TRIM (revision 1.2) takes each leaf outside
# the window that holds the most sinks, 0.02 / 0.01 ns inside the budget,
# back into it: a late leaf loses the nearest trim buffer above it, and an
# early leaf gains one sg13g2_buf_2 ahead of its driver, where the other
# sinks that the change moves stay inside.
if {[info exists ::env(ECO_BRANCH_TRIM)] && $::env(ECO_BRANCH_TRIM) ne ""} {
    if {!$tap_balance} {
        utl::error FLW 84 "branch trim: the level does not balance its taps"
    }
    set by_name [clock_arrivals clk]
    set trim_budget [dict create slow 0.37e-9 fast 0.16e-9]
    # A level may narrow the window (ECO_TRIM_BUDGET, slow and fast in ns),
    # where the full reroute below moves its sinks further: on the
    # low-power level's block with the antenna diodes the window of 0.37 /
    # 0.16 ns came out 0.416 / 0.181 ns wide after the reroute (run r86).
    if {[info exists ::env(ECO_TRIM_BUDGET)] && $::env(ECO_TRIM_BUDGET) ne ""} {
        lassign $::env(ECO_TRIM_BUDGET) slow_budget fast_budget
        set trim_budget [dict create slow [expr {$slow_budget * 1e-9}] fast [expr {$fast_budget * 1e-9}]]
    }
    set trim_step   [dict create slow 120e-12 fast 50e-12]

    proc trim_window {by_name corner width} {
        set times [lsort -real [lmap {name corners} $by_name {dict get $corners $corner}]]
        set best 0
        set best_low [lindex $times 0]
        set last 0
        for {set first 0} {$first < [llength $times]} {incr first} {
            set low [lindex $times $first]
            while {$last < [llength $times] && [lindex $times $last] <= $low + $width} {
                incr last
            }
            if {$last - $first > $best} {
                set best [expr {$last - $first}]
                set best_low $low
            }
        }
        return [list $best_low [expr {$best_low + $width}] [expr {[llength $times] - $best}]]
    }

    proc trim_range {by_name sinks corner} {
        set values {}
        foreach sink $sinks {
            if {[dict exists $by_name $sink $corner]} {
                lappend values [dict get $by_name $sink $corner]
            }
        }
        if {[llength $values] == 0} {
            return {}
        }
        return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    proc trim_pin_arrival {name corner} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            utl::error FLW 85 "branch trim: no pin $name"
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        return [dict get $times clk $corner]
    }

    set window [dict create]
    foreach corner {slow fast} {
        lassign [trim_window $by_name $corner [dict get $trim_budget $corner]] low high outside
        dict set window $corner [list $low $high]
        puts [format "eco: trim window %s %.3f to %.3f ns, %d sinks outside" $corner \
            [expr {$low * 1e9}] [expr {$high * 1e9}] $outside]
    }

    # leaf drivers: clock buffers whose output reaches a sink directly
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set direct 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
                set direct 1
            }
        }
        if {$driver ne "" && $direct && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            lappend leaves $driver
        }
    }

    set removed 0
    set added 0
    foreach leaf $leaves {
        set sinks [clock_sinks_below [[$leaf findITerm X] getNet]]
        set late 0
        set early 0
        foreach corner {slow fast} {
            set range [trim_range $by_name $sinks $corner]
            if {$range eq {}} {
                continue
            }
            lassign $range minimum maximum
            lassign [dict get $window $corner] low high
            if {$maximum > $high} {
                set late 1
            }
            if {$minimum < $low} {
                set early 1
            }
        }
        if {$late == $early} {
            continue
        }

        if {$late} {
            # nearest trim buffer above the leaf
            set trim ""
            set net [[$leaf findITerm A] getNet]
            for {set depth 0} {$depth < 16 && $trim eq ""} {incr depth} {
                set upper ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set upper [$iterm getInst]
                    }
                }
                if {$upper eq "" || [regexp {^clk_(tap|trunk|split|pair)} [$upper getName]]} {
                    break
                }
                if {[regexp {^clk_(leaf_)?delay_} [$upper getName]]} {
                    set trim $upper
                    break
                }
                set input [$upper findITerm A]
                if {$input eq "NULL"} {
                    set input [$upper findITerm CLK]
                }
                if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                    break
                }
                set net [$input getNet]
            }
            if {$trim eq ""} {
                puts "eco: trim [$leaf getName] late, no trim buffer above it"
                continue
            }
            set moved_sinks [clock_sinks_below [[$trim findITerm X] getNet]]
            set fits 1
            set shift [dict create]
            foreach corner {slow fast} {
                set delay [expr {[trim_pin_arrival [$trim getName]/X $corner] - [trim_pin_arrival [$trim getName]/A $corner]}]
                dict set shift $corner $delay
                set range [trim_range $by_name $moved_sinks $corner]
                if {$range ne {} && [lindex $range 0] - $delay < [lindex [dict get $window $corner] 0]} {
                    set fits 0
                }
            }
            if {!$fits} {
                puts "eco: trim [$leaf getName] late, [$trim getName] would take its branch out early"
                continue
            }
            set input_net [[$trim findITerm A] getNet]
            set output_net [[$trim findITerm X] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $trim} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            puts [format "eco: trim [$leaf getName] late, [$trim getName] removed, %.3f / %.3f ns earlier" \
                [expr {[dict get $shift slow] * 1e9}] [expr {[dict get $shift fast] * 1e9}]]
            odb::dbInst_destroy $trim
            odb::dbNet_destroy $output_net
            foreach sink $moved_sinks {
                foreach corner {slow fast} {
                    if {[dict exists $by_name $sink $corner]} {
                        dict set by_name $sink $corner [expr {[dict get $by_name $sink $corner] - [dict get $shift $corner]}]
                    }
                }
            }
            incr removed
        } else {
            set fits 1
            foreach corner {slow fast} {
                set range [trim_range $by_name $sinks $corner]
                if {$range ne {} && [lindex $range 1] + [dict get $trim_step $corner] > [lindex [dict get $window $corner] 1]} {
                    set fits 0
                }
            }
            if {!$fits} {
                puts "eco: trim [$leaf getName] early, a buffer would take it out late"
                continue
            }
            incr added
            set pin [$leaf findITerm A]
            lassign [$leaf getLocation] x y
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clk_trim_delay_$added]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect [$pin getNet]
            set net [odb::dbNet_create $block clk_trim_delay_${added}_out]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            $pin disconnect
            $pin connect $net
            puts "eco: trim [$leaf getName] early, clk_trim_delay_$added added"
            foreach sink $sinks {
                foreach corner {slow fast} {
                    if {[dict exists $by_name $sink $corner]} {
                        dict set by_name $sink $corner [expr {[dict get $by_name $sink $corner] + [dict get $trim_step $corner]}]
                    }
                }
            }
        }
    }
    read_corner_spefs $pnr_dir/5_2_route.spef
    puts "eco: branch trim, $removed trim buffers removed, $added added"
}

# Setup by sizing and pin swaps alone, since a new net has no extracted
# wires here and would be timed on a wire load model.
if {$worst_setup < 0} {
    repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_last_gasp -max_passes 10
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

# A level with MACRO_DIODES = 1 keeps a diode beside each SRAM signal
# input and each gate that an SRAM drives: a net that the repair split
# takes the diode that it left beside the pin, or a new one
# (flow/macro_diodes.tcl).
set macro_diode_level [expr {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES) == 1}]
if {$macro_diode_level} {
    macro_diodes $pnr_dir/5_3_eco_macro_diodes.txt
}

# Only new and resized cells move in legalisation. The others are locked
# around it and set back to placed after.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$macro_diode_level} {
    global_connect
    check_macro_diodes
}

# Every signal wire is removed and laid again from the guides. With only
# the touched nets removed, the router stopped with DRT-1231 (no access
# point) on an SRAM clock pin that the ECO had not touched, and that error
# ends the session.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $moved cells new, moved or resized, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $pnr_dir/5_3_eco_congestion.rpt

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

filler_placement $::fill_cells
check_placement -verbose
global_connect
route_with_antennas 5_3_eco
save_stage 5_3_eco

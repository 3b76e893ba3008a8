# ==============================================================================
# check_targets.tcl : placed design against floorplan and scan targets
# ==============================================================================

source [file dirname [info script]]/common.tcl

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$pnr_dir/3_place.odb"}]
set figures_file [file join [file dirname $placed_db] 2_1_floorplan.figures]

read_timing_libraries
read_db $placed_db
apply_design_settings
read_constraints

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set misses 0

proc verdict {ok item detail} {
    puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
    if {!$ok} {
        incr ::misses
    }
}

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 4.0) < 0.02}] outline \
    [format "%.2f x %.2f um, %.3f:1, target 4:1" [um [$die dx]] [um [$die dy]] $ratio]

set figures [dict create]
set channel [open $figures_file]
foreach line [split [read $channel] \n] {
    if {[llength $line] >= 2} {
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
}
close $channel
# 52% for 137 MHz, the figure of the specification for the 150 MHz grade
# (UTILIZATION_TARGET), which keeps the same outline
set target_utilization 52.0
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
    set target_utilization $::env(UTILIZATION_TARGET)
}
set start_utilization [dict get $figures utilization_pct]
verdict [expr {abs($start_utilization - $target_utilization) <= 2.0}] utilization_floorplan \
    "$start_utilization% of the core at the floorplan, target $target_utilization% within 2"

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# After placement the cells must leave room for the tree, hold buffers and
# diodes; the routed layout only has to stay routable. The compact
# derivative has ceilings of its own (UTILIZATION_PLACED_MAX,
# UTILIZATION_FINAL_MAX), derived in the specification from its core.
set placed_ceiling 65.0
set final_ceiling  70.0
if {[info exists ::env(UTILIZATION_PLACED_MAX)]} {
    set placed_ceiling $::env(UTILIZATION_PLACED_MAX)
    set final_ceiling  $::env(UTILIZATION_FINAL_MAX)
}
if {[string match 6_* [file tail $placed_db]]} {
    verdict [expr {$placed_utilization <= $final_ceiling}] utilization_final \
        [format "%.1f%% after routing, at most %s" $placed_utilization $final_ceiling]
} else {
    verdict [expr {$placed_utilization <= $placed_ceiling}] utilization_placed \
        [format "%.1f%% after scan and repair, at most %s" $placed_utilization $placed_ceiling]
}

# cell area by zone as placed, against the zones' free rows at the floorplan
set zones_file [file join [file dirname $placed_db] 2_1_floorplan.zones]
if {[file isfile $zones_file]} {
    set channel [open $zones_file]
    set zone_rows {}
    foreach line [lrange [split [read $channel] \n] 1 end] {
        if {[llength $line] == 6} {
            lappend zone_rows $line
        }
    }
    close $channel
    set placed_area [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        foreach row $zone_rows {
            lassign $row zone left right
            if {$x >= $left && $x < $right} {
                dict incr placed_area $zone [expr {round([um [$master getWidth]] * [um [$master getHeight]])}]
                break
            }
        }
    }
    foreach row $zone_rows {
        lassign $row zone left right planned free planned_density
        set area [expr {[dict exists $placed_area $zone] ? [dict get $placed_area $zone] : 0}]
        puts [format "zone %-9s placed %8d um2, %5.1f%% of its free rows, %s at the floorplan" \
            $zone $area [expr {100.0 * $area / $free}] $planned_density]
    }
}

# ------------------------------------------------------------------------------
# Macros: rows, orientation, order and keep-outs
# ------------------------------------------------------------------------------

lassign [dict get $figures halo_um] halo_side halo_pins
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)} [$inst getName] -> bank
        dict set macros $bank $inst
    }
}
verdict [expr {[lsort -integer [dict keys $macros]] eq {0 1 2 3 4 5 6 7}}] macro_count \
    "banks [lsort -integer [dict keys $macros]]"

set previous_x -1
set halo_boxes {}
dict for {bank inst} [lsort -stride 2 -integer $macros] {
    set box [$inst getBBox]
    set north [expr {$bank % 2 == 0}]
    set orient [$inst getOrient]
    set want [expr {$north ? "R0" : "MX"}]
    set side_ok [expr {$north ? [$box yMin] > $middle : [$box yMax] < $middle}]
    verdict [expr {$orient eq $want && $side_ok}] "macro_bank_$bank" \
        "$orient at ([um [$box xMin]], [um [$box yMin]]), [expr {$north ? "north" : "south"}] row, pins toward the band"
    if {$bank % 2 == 0} {
        verdict [expr {[$box xMin] > $previous_x}] "bank_column_[expr {$bank / 2}]" \
            "x [um [$box xMin]] east of the previous column"
        set previous_x [$box xMin]
    } else {
        set pair [dict get $macros [expr {$bank - 1}]]
        verdict [expr {[$box xMin] == [[$pair getBBox] xMin]}] "bank_column_[expr {$bank / 2}]_pair" \
            "bank $bank below bank [expr {$bank - 1}]"
    }
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    verdict [expr {$on_grid && [$inst getPlacementStatus] in {FIRM LOCKED}}] "macro_grid_$bank" \
        "on the 5 nm grid, status [$inst getPlacementStatus]"
    lappend halo_boxes [list $bank \
        [expr {[$box xMin] - round($halo_side * 1000)}] [expr {[$box yMin] - round($halo_pins * 1000)}] \
        [expr {[$box xMax] + round($halo_side * 1000)}] [expr {[$box yMax] + round($halo_pins * 1000)}]]
}

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halo_boxes {
        lassign $halo bank x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] macro_keepouts \
    "$intruders cells inside the keep-outs of $halo_side um (sides) and $halo_pins um (pin edge)"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

lassign [dict get $figures centre_um] centre_left centre_right
set sides {
    {trk_*}                                             north
    {res_*}                                             south
    {cfg_* clk rst_n test_mode scan_en scan_in* scan_out*} west
}
foreach {patterns side} $sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [plain_name $bterm]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        incr count
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        switch $side {
            north { set ok [expr {[$box yMax] == [$die yMax] && $x > $centre_left * 1000 && $x < $centre_right * 1000}] }
            south { set ok [expr {[$box yMin] == [$die yMin] && $x > $centre_left * 1000 && $x < $centre_right * 1000}] }
            west  { set ok [expr {[$box xMin] == [$die xMin]}] }
        }
        if {!$ok || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
            lappend wrong $name
        }
    }
    verdict [expr {[llength $wrong] == 0 && $count > 0}] "pins_$side" \
        "$count pins ($patterns), [llength $wrong] off their edge or layer [lrange $wrong 0 4]"
}

# ------------------------------------------------------------------------------
# Routing layers and supply
# ------------------------------------------------------------------------------

set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5"}] routing_layers \
    "signals on $min_layer to $max_layer"

set supply_layers {}
set supply_pins {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
verdict [expr {[lsort [dict keys $supply_layers]] eq {Metal1 Metal5 TopMetal1}}] supply_layers \
    "grid on [lsort [dict keys $supply_layers]], none on TopMetal2"
verdict [expr {[dict keys $supply_pins] eq {TopMetal1}}] supply_pins \
    "supply pins on [dict keys $supply_pins]"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set plain {}
set scan_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(dfrbp|dfrbpq|dlh|dll)} $master]} {
        lappend plain [$inst getName]
    } elseif {[string match sg13g2_sdf* $master]} {
        dict set scan_cells [$inst getName] $inst
    }
}
verdict [expr {[llength $plain] == 0}] scan_cells \
    "[dict size $scan_cells] scan flip-flops, [llength $plain] without scan"

# source of a net through the buffers that repair inserted
proc net_source {net} {
    if {$net eq "NULL"} {
        return none
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                return [net_source [[$inst findITerm A] getNet]]
            }
            return [list cell $inst]
        }
    }
    return none
}

set loose 0
dict for {name inst} $scan_cells {
    if {[net_source [[$inst findITerm SCE] getNet]] ne {port scan_en}} {
        incr loose
    }
}
verdict [expr {$loose == 0}] scan_enable "$loose scan flip-flops whose SCE is not driven by scan_en"

# chains traced backwards from each scan_out
set domain [dict create]
foreach clock {clk cfg_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set source [net_source [$port getNet]]
    set clocks {}
    set length 0
    set last ""
    set end none
    while {[lindex $source 0] eq "cell"} {
        set inst [lindex $source 1]
        if {![dict exists $scan_cells [$inst getName]]} {
            set end "[$inst getName]"
            break
        }
        if {$last eq ""} {
            set last $inst
        }
        dict set clocks [dict get $domain [$inst getName]] 1
        incr length
        set source [net_source [[$inst findITerm SCD] getNet]]
    }
    if {[lindex $source 0] eq "port"} {
        set end [lindex $source 1]
    }
    incr chained $length

    # The last flip-flop must not be a synchronizer's first stage, which
    # takes a port, a constant or the other clock and feeds one D pin alone.
    set first_stage 0
    if {$last ne ""} {
        set foreign 0
        set d_source [net_source [[$last findITerm D] getNet]]
        if {[lindex $d_source 0] eq "port"} {
            set foreign 1
        } elseif {[lindex $d_source 0] eq "cell"} {
            set driver [lindex $d_source 1]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]
                || ([dict exists $domain [$driver getName]]
                    && [dict get $domain [$driver getName]] ne [dict get $domain [$last getName]])} {
                set foreign 1
            }
        }
        set d_loads 0
        set other_loads 0
        foreach load [[[$last findITerm Q] getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set pin [[$load getMTerm] getName]
            if {$pin eq "D"} {
                incr d_loads
            } elseif {$pin ne "SCD" && ![string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
                incr other_loads
            }
        }
        set first_stage [expr {$foreign && $d_loads == 1 && $other_loads == 0}]
    }
    set want_clock [expr {$chain == 0 ? "cfg_clk" : "clk"}]
    set ok [expr {$end eq "scan_in\[$chain\]" && $length > 0 && [dict keys $clocks] eq $want_clock && !$first_stage}]
    verdict $ok "scan_chain_$chain" \
        "$length flip-flops from $end, clocks [dict keys $clocks][expr {$first_stage ? ", ends on a first stage" : ""}]"
}
verdict [expr {$chained == [dict size $scan_cells]}] scan_coverage \
    "$chained of [dict size $scan_cells] scan flip-flops in the chains"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses > 0} {
    puts "check_targets: $misses targets missed"
    exit 1
}
puts "check_targets: every target met"

# ==============================================================================
# patch.tcl : revision 1.1 cones copied into the routed 1.0 block
# ==============================================================================

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/extraction.tcl
source [file dirname [info script]]/../flow/clock_tree.tcl
source [file dirname [info script]]/common.tcl
source $::env(ECO_CONES)

set ::clock_tree_built 1
read_timing_libraries
read_db $pnr_dir/e1_open.odb
apply_design_settings
read_constraints
read_corner_spefs $::env(ECO_START_SPEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::eco_stage e2
set old_cells [read_old_cells]
set old_masters [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set dead_before [dead_cells {}]
puts "patch: [llength $dead_before] cells of 1.0 drive nothing and are kept: [lmap inst $dead_before {$inst getName}]"

global_route -start_incremental

# ------------------------------------------------------------------------------
# Boundary of the cones in the 1.0 block
# ------------------------------------------------------------------------------

# An input port is taken behind its port buffer, as the loads of 1.0 are.
proc block_net {entry} {
    global block
    lassign $entry kind name pin
    switch -- $kind {
        port {
            set net [[$block findBTerm $name] getNet]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                    return [[$inst findITerm X] getNet]
                }
            }
            return $net
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error ECO 11 "cone boundary $name is not in the 1.0 block"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${::patch_prefix}net_[incr ::net_count]"]
                $iterm connect $net
            }
            return $net
        }
    }
    utl::error ECO 12 "unknown boundary kind $kind"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

set ::net_count 0
set patch_nets [dict create]
set created {}
set touched [dict create]
set new_nets [dict create]

# nets that lose a pin, whose wires are laid again
proc note_nets {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
}

proc patch_net {name} {
    global patch_nets patch_boundary block
    if {[dict exists $patch_nets $name]} {
        return [dict get $patch_nets $name]
    }
    set entry [dict get $patch_boundary $name]
    if {[lindex $entry 0] eq "inside"} {
        set net [odb::dbNet_create $block "${::patch_prefix}net_[incr ::net_count]"]
        dict set ::new_nets [$net getName] 1
    } else {
        set net [block_net $entry]
    }
    dict set patch_nets $name $net
    return $net
}

# new registers are scan flip-flops under their own names
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
foreach name $patch_new_registers {
    set root [lsearch -exact -inline -index 0 $patch_roots $name]
    set master [$db findMaster [dict get $scan_twins [lindex $root 1]]]
    set inst [odb::dbInst_create $block $master $name]
    lappend created $inst
}

set index 0
set cell_names [lsort [dict keys $patch_cells]]
foreach name $cell_names {
    lassign [dict get $patch_cells $name] master_name pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${patch_prefix}[incr index]"]
    dict set cell_insts $name $inst
    lappend created $inst
}
puts "patch: [llength $patch_new_registers] registers and [llength $cell_names] cells created"

# cone connections
foreach name $cell_names {
    set inst [dict get $cell_insts $name]
    foreach {pin net} [lindex [dict get $patch_cells $name] 1] {
        [$inst findITerm $pin] connect [patch_net $net]
    }
}

# register outputs that the cones read
foreach name $patch_new_registers {
    set inst [$block findInst $name]
    foreach {net entry} $patch_boundary {
        if {$entry eq [list inside $name Q]} {
            [$inst findITerm Q] connect [patch_net $net]
        }
    }
}

# D pins; the old cones of changed 1.0 registers are left without loads
foreach root $patch_roots {
    lassign $root name master d reset
    set iterm [[$block findInst $name] findITerm D]
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
    }
    $iterm disconnect
    $iterm connect [patch_net $d]
}

# ------------------------------------------------------------------------------
# Dead cells
# ------------------------------------------------------------------------------

set removed {}
while 1 {
    set dead [dead_cells $dead_before]
    if {[llength $dead] == 0} {
        break
    }
    foreach inst $dead {
        lappend removed [$inst getName]
        note_nets $inst
        odb::dbInst_destroy $inst
    }
}

# The result bit 48 loses its tie cell and gets a port buffer as its
# neighbours have.
foreach output $patch_outputs {
    lassign $output port register
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            lappend removed [$inst getName]
            note_nets $inst
            odb::dbInst_destroy $inst
        }
    }
    set neighbour [[$block findBTerm [regsub {\[\d+\]$} $port {[47]}]] getNet]
    set port_buffer ""
    foreach iterm [$neighbour getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [[$iterm getInst] getMaster]
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer "${patch_prefix}port_buffer_[incr index]"]
    lappend created $buffer
    [$buffer findITerm X] connect $net
    set q [[[$block findInst $register] findITerm Q] getNet]
    [$buffer findITerm A] connect $q
    dict set placed_near $buffer [list pin $port]
}

set empty {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend empty $net
    }
}
foreach net $empty {
    odb::dbNet_destroy $net
}
puts "patch: [llength $removed] cells removed: [lsort $removed]"

# ------------------------------------------------------------------------------
# Clock leaves of the new registers
# ------------------------------------------------------------------------------

# A new register hangs on an ungated clk leaf that has fewer than eight
# sinks, the fanout limit, and whose sinks arrive within the spread of the
# block's clk arrivals at both corners, so that neither skew nor insertion
# grows. No clock buffer is added.
set arrivals [clock_arrivals clk]
set window [dict create]
foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $arrivals {
        lappend times [dict get $corners $corner]
    }
    dict set window $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set guard 20e-12
puts [format "patch: clk arrivals %.3f to %.3f ns at slow, %.3f to %.3f ns at fast" \
    {*}[lmap t [concat [dict get $window slow] [dict get $window fast]] {expr {$t * 1e9}}]]

proc gated {net} {
    foreach bterm [$net getBTerms] {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
            return 1
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            return [gated [[[$iterm getInst] findITerm A] getNet]]
        }
        return 1
    }
    return 1
}

set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set sinks {}
    set driver ""
    set other 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend sinks $inst
        } else {
            incr other
        }
    }
    if {$driver eq "" || $other > 0 || [llength $sinks] == 0 || [llength $sinks] >= 8
        || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] || [gated $net]} {
        continue
    }
    set inside 1
    foreach inst $sinks {
        set pin [string map {\\ {}} "[$inst getName]/CLK"]
        if {![dict exists $arrivals $pin]} {
            set inside 0
            break
        }
        foreach corner {slow fast} {
            lassign [dict get $window $corner] early late
            set time [dict get $arrivals $pin $corner]
            if {$time < $early + $guard || $time > $late - $guard} {
                set inside 0
            }
        }
    }
    if {$inside} {
        dict set leaves [$net getName] [list [llength $sinks] [centroid [lmap inst $sinks {location $inst}]]]
    }
}
puts "patch: [dict size $leaves] clk leaves with a free slot inside the arrival window"

# boundary points of a register's cone, for its place
proc cone_points {net} {
    global patch_boundary patch_cells block
    set entry [dict get $patch_boundary $net]
    lassign $entry kind name pin
    switch -- $kind {
        pin {
            return [list [location [$block findInst $name]]]
        }
        port {
            return [list [port_location $name]]
        }
    }
    if {![dict exists $patch_cells $name]} {
        return {}
    }
    set points {}
    set cell [dict get $patch_cells $name]
    foreach {term input} [lindex $cell 1] {
        if {$input ne $net} {
            lappend points {*}[cone_points $input]
        }
    }
    return $points
}

proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
        [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set leaf_of [dict create]
foreach name $patch_new_registers {
    set root [lsearch -exact -inline -index 0 $patch_roots $name]
    set points [lsort -unique [cone_points [lindex $root 2]]]
    foreach output $patch_outputs {
        if {[lindex $output 1] eq $name} {
            set pin [port_location [lindex $output 0]]
            lappend points $pin $pin
        }
    }
    set target [centroid $points]
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry count point
        if {$count >= 8} {
            continue
        }
        set gap [distance $target $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        utl::error ECO 13 "no clk leaf left for $name"
    }
    lassign [dict get $leaves $best] count point
    dict set leaves $best [list [expr {$count + 1}] $point]
    dict set leaf_of $name $best

    set inst [$block findInst $name]
    [$inst findITerm CLK] connect [$block findNet $best]
    dict set touched $best 1
    place_at $inst $point
    puts [format "patch: %s on %s (%d sinks before), %.1f um from its cone" \
        $name $best $count [expr {double($best_gap) / $micron}]]
}


# ------------------------------------------------------------------------------
# Reset and scan of the new registers
# ------------------------------------------------------------------------------

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# the reset net of the nearest 1.0 register on the same reset, below the
# fanout limit of 8
foreach name $patch_new_registers {
    set inst [$block findInst $name]
    set root [lsearch -exact -inline -index 0 $patch_roots $name]
    set here [location $inst]
    set best ""
    foreach peer [dict get $patch_reset_peers [lindex $root 3]] {
        set other [$block findInst $peer]
        if {$other eq "NULL" || [load_count [[$other findITerm RESET_B] getNet]] >= 8} {
            continue
        }
        set gap [distance $here [location $other]]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        utl::error ECO 14 "no 1.0 register shares the reset of $name"
    }
    set net [[$best findITerm RESET_B] getNet]
    [$inst findITerm RESET_B] connect $net
    dict set touched [$net getName] 1
}

# The chains of 1.0, each new register stitched in behind the nearest
# member of a clk chain. A synchronizer's first stage and a chain's last
# member keep their successor.
set chains {}
set handle [open $::env(ECO_START_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> number clock length]} {
        lappend chains [list $number $clock {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> member]} {
        set chain [lindex $chains end]
        lset chains end 2 [concat [lindex $chain 2] [list $member]]
    }
}
close $handle

# the scan enable net of the nearest scan flip-flop, below the fanout limit
proc scan_enable_near {here} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [load_count $net] >= 8} {
            continue
        }
        set gap [distance $here [location $inst]]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

foreach name $patch_new_registers {
    set inst [$block findInst $name]
    set here [location $inst]
    set best ""
    foreach chain $chains {
        lassign $chain number clock members
        if {$clock ne "clk"} {
            continue
        }
        set count [llength $members]
        for {set at 0} {$at < $count - 1} {incr at} {
            set member [lindex $members $at]
            if {[string match *stage1* $member] || $member in $patch_new_registers} {
                continue
            }
            set gap [distance $here [location [$block findInst $member]]]
            if {$best eq "" || $gap < $best_gap} {
                set best [list $number $at]
                set best_gap $gap
            }
        }
    }
    lassign $best number at
    set position [lsearch -exact -index 0 $chains $number]
    set members [lindex $chains $position 2]
    set member [$block findInst [lindex $members $at]]
    set next [$block findInst [lindex $members [expr {$at + 1}]]]

    set link [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $link
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    set enable [scan_enable_near $here]
    [$inst findITerm SCE] connect $enable
    dict set touched [$link getName] 1
    dict set touched [$enable getName] 1
    lset chains $position 2 [linsert $members [expr {$at + 1}] $name]
    puts [format "patch: %s stitched into chain %d after %s, %.1f um away" \
        $name $number [$member getName] [expr {double($best_gap) / $micron}]]
}

set handle [open $pnr_dir/scan_chains.txt w]
foreach chain $chains {
    lassign $chain number clock members
    puts $handle "chain $number $clock [llength $members]"
    foreach member $members {
        puts $handle "  $member"
    }
}
close $handle

# ------------------------------------------------------------------------------
# Places of the copied cells
# ------------------------------------------------------------------------------

# Each cell starts at the register that its cone feeds and is moved to
# the mean of what it connects to, a few rounds over, with the 1.0 cells,
# the registers and the pins fixed.
set position [dict create]
foreach root $patch_roots {
    lassign $root name master d
    dict set sink_of $d [location [$block findInst $name]]
}
proc fixed_point {net} {
    global patch_boundary block
    lassign [dict get $patch_boundary $net] kind name pin
    switch -- $kind {
        pin { return [location [$block findInst $name]] }
        port { return [port_location $name] }
    }
    if {[$block findInst $name] ne "NULL" && ![dict exists $::cell_insts $name]} {
        return [location [$block findInst $name]]
    }
    return ""
}
foreach name $cell_names {
    dict set position $name [location [$block findInst [lindex [lindex $patch_roots 0] 0]]]
}
set loads [dict create]
foreach name $cell_names {
    foreach {term net} [lindex [dict get $patch_cells $name] 1] {
        if {[lindex [dict get $patch_boundary $net] 1] ne $name} {
            dict lappend loads $net $name
        }
    }
}
for {set round 0} {$round < 40} {incr round} {
    set next_position [dict create]
    foreach name $cell_names {
        set points {}
        foreach {term net} [lindex [dict get $patch_cells $name] 1] {
            set entry [dict get $patch_boundary $net]
            if {[lindex $entry 1] eq $name} {
                if {[dict exists $sink_of $net]} {
                    lappend points [dict get $sink_of $net]
                }
                if {[dict exists $loads $net]} {
                    foreach load [dict get $loads $net] {
                        lappend points [dict get $position $load]
                    }
                }
            } elseif {[lindex $entry 0] eq "inside" && [dict exists $patch_cells [lindex $entry 1]]} {
                lappend points [dict get $position [lindex $entry 1]]
            } else {
                set point [fixed_point $net]
                if {$point ne ""} {
                    lappend points $point
                }
            }
        }
        dict set next_position $name [centroid $points]
    }
    set position $next_position
}
foreach name $cell_names {
    place_at [dict get $cell_insts $name] [dict get $position $name]
}

# the port buffer beside its pin, as far in as its neighbour's
foreach output $patch_outputs {
    lassign $output port register
    set neighbour_port [regsub {\[\d+\]$} $port {[47]}]
    set neighbour ""
    foreach iterm [[[$block findBTerm $neighbour_port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set neighbour [$iterm getInst]
        }
    }
    set offset [list [expr {[lindex [location $neighbour] 0] - [lindex [port_location $neighbour_port] 0]}] \
        [expr {[lindex [location $neighbour] 1] - [lindex [port_location $neighbour_port] 1]}]]
    set pin [port_location $port]
    set buffer [$block findInst "${patch_prefix}port_buffer_$index"]
    place_at $buffer [list [expr {[lindex $pin 0] + [lindex $offset 0]}] [expr {[lindex $pin 1] + [lindex $offset 1]}]]
}

legalize_new $old_cells
report_moves "copied cells" $created

# ------------------------------------------------------------------------------
# Repair of the new logic on placement estimates
# ------------------------------------------------------------------------------

# Repair works on the nets that the patch made or loaded, and may buffer
# them. Every other net, the 1.0 cells that drive those nets and the 1.0
# cells away from them are marked do-not-touch while it runs.
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set repair_nets $new_nets
dict for {name net} $patch_nets {
    dict set repair_nets [$net getName] 1
}
foreach output $patch_outputs {
    dict set repair_nets [[[$block findBTerm [lindex $output 0]] getNet] getName] 1
}
apply_repair_limits
estimate_parasitics -placement
protect_block $old_cells $repair_nets
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -skip_gate_cloning -max_passes 20
unprotect_block
set repaired [rename_repair_cells $old_cells $created]
restore_masters $old_masters
legalize_new $old_cells
report_moves "repair cells" $repaired

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -hierarchical eco_*] -format end -group_path_count 8
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Global route of the touched nets
# ------------------------------------------------------------------------------

foreach inst [concat $created $repaired] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "patch: [dict size $touched] nets touched, $rerouted wires removed"
set handle [open $pnr_dir/e2_patch_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

global_route -end_incremental -congestion_report_file $pnr_dir/e2_patch_congestion.rpt
save_stage e2_patch

# ==============================================================================
# common.tcl : names, locks and routing of the ECO stages
# ==============================================================================

# Cells copied from the patched netlist and cells added by repair carry
# fixed prefixes, so that sign-off's frozen check can list them.
set ::patch_prefix  eco_patch_
set ::repair_prefix eco_fix_

# Combinational cells whose outputs reach no pin and no port. Flip-flops,
# macros and cells without outputs are never taken.
proc dead_cells {kept} {
    set dead {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^sg13g2_(s?df|fill|decap|antenna)} [$master getName]]} {
            continue
        }
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                incr used
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr used
                }
            }
        }
        if {$outputs > 0 && $used == 0 && $inst ni $kept} {
            lappend dead $inst
        }
    }
    return $dead
}

# Legalization moves only cells that 1.0 lacks: the others are locked
# around it and set back to placed after.
proc legalize_new {old_cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc report_moves {label insts} {
    set micron [$::block getDbUnitsPerMicron]
    puts "eco: [llength $insts] $label placed"
}

# Repair may touch only the given nets. Every other net and every 1.0
# cell that loads none of them are marked do-not-touch, so that repair
# buffers the patch's nets. A 1.0 cell that it sizes all the same gets its
# own master back after (restore_masters).
proc protect_block {old_cells nets} {
    set ::protected {}
    set open_cells [dict create]
    foreach name [dict keys $nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                dict set open_cells [[$iterm getInst] getName] 1
            }
        }
    }
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name] && ![dict exists $open_cells $name]} {
            $inst setDoNotTouch 1
            lappend ::protected $inst
        }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend ::protected $net
        }
    }
}

# A 1.0 cell that repair resized anyway gets its own master back.
proc restore_masters {old_masters} {
    set restored 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_masters $name]
            && [[$inst getMaster] getName] ne [dict get $old_masters $name]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $old_masters $name]]
            incr restored
        }
    }
    puts "eco: $restored 1.0 cells given their own master back"
}

proc unprotect_block {} {
    foreach object $::protected {
        $object setDoNotTouch 0
    }
    set ::protected {}
}

# cells that a repair added, renamed under the repair prefix
proc rename_repair_cells {old_cells created} {
    set stage $::eco_stage
    set count 0
    set renamed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name] || $inst in $created
            || [string match "${::repair_prefix}*" $name] || [string match "${::patch_prefix}*" $name]
            || $name in $::patch_new_registers} {
            continue
        }
        $inst rename "${::repair_prefix}${stage}_[incr count]"
        lappend renamed $inst
    }
    puts "eco: $count repair cells added in $stage"
    return $renamed
}

# Detailed routing of the touched nets with antenna rounds. Diodes are
# placed with the 1.0 cells locked. Fill comes only at the end.
proc eco_route {stage old_cells} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set arguments [list -output_drc $::pnr_dir/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1]
    set report $::pnr_dir/${stage}_antennas.rpt

    detailed_route {*}$arguments
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $report]
        puts "antenna round $round: $violations nets"
        if {$violations == 0} {
            break
        }
        set locked {}
        foreach inst [$::block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"
                && ![string match "${::repair_prefix}*" [$inst getName]]
                && ![string match "${::patch_prefix}*" [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        global_connect
        detailed_route {*}$arguments
    }
    set violations [check_antennas -report_file $report]
    puts "antenna nets after routing: $violations"
    global_connect

    # The router knows its diodes by name until it is done.
    rename_repair_cells $old_cells {}
}

# names of the 1.0 cells, written when the ECO opens the 1.0 block
proc read_old_cells {} {
    set cells [dict create]
    set handle [open $::pnr_dir/e1_cells.txt]
    while {[gets $handle name] >= 0} {
        dict set cells $name 1
    }
    close $handle
    return $cells
}

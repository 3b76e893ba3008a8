# ==============================================================================
# repair.tcl : setup, hold and slew repair on extracted wires
# ==============================================================================

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/extraction.tcl
source [file dirname [info script]]/common.tcl
source $::env(ECO_CONES)

set ::clock_tree_built 1
set ::eco_stage e5
load_stage e3_route
set block [ord::get_db_block]
set old_cells [read_old_cells]
set old_masters [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        dict set old_masters [$inst getName] [[$inst getMaster] getName]
    }
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_corner_spefs $pnr_dir/e3_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins -hierarchical eco_*] -format end -group_path_count 8
report_checks -path_delay min -through [get_pins -hierarchical eco_*] -format end -group_path_count 8
report_checks -path_delay min -to [get_ports {res_data[48]}]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# As the 1.0 ECO stage: hold to 0.04 ns at both corners, the limits of
# Liberty and the SDC. Slack is judged on the paths that meet the new
# cells, since the flow's constraints leave scan_en free and the 1.0
# block already shows -0.55 ns on it here (its 6_final log).
set hold_margin 0.04
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        lappend new_cells [$inst getName]
    }
}
proc worst_new_slack {delay cells} {
    set worst 1e9
    set pins [get_pins -of_objects [get_cells $cells]]
    foreach selection [list [list -through $pins] [list -to $pins]] {
        set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
set worst_setup [worst_new_slack max $new_cells]
set worst_hold [worst_new_slack min $new_cells]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
puts [format "repair: new paths worst setup %.3f ns, worst hold %.3f ns, %d slew, capacitance or fanout violations" \
    $worst_setup $worst_hold $electrical]

set needed [expr {$worst_setup < 0 || $worst_hold < $hold_margin || $electrical > 0}]
if {!$needed} {
    puts "repair: nothing to repair"
    save_stage e5_repair
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {$needed} {
    # Repair may buffer the nets that the patch made or loaded, and every net
    # of a cell that the patch or an earlier repair added.
    set repair_nets [dict create]
    set handle [open $pnr_dir/e2_patch_nets.txt]
    while {[gets $handle name] >= 0} {
        dict set repair_nets $name 1
    }
    close $handle
    set created {}
    foreach inst [$block getInsts] {
        if {![dict exists $old_cells [$inst getName]]} {
            lappend created $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set repair_nets [[$iterm getNet] getName] 1
                }
            }
        }
    }

    global_route -start_incremental
    protect_block $old_cells $repair_nets
    repair_design -slew_margin 10 -cap_margin 10

    # Setup by sizing and pin swaps alone, since a new net has no extracted
    # wires here and would be timed on a wire load model.
    if {$worst_setup < 0} {
        repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal -skip_last_gasp -max_passes 10
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
    unprotect_block
    set repaired [rename_repair_cells $old_cells $created]
    restore_masters $old_masters
    legalize_new $old_cells

    set touched [dict create]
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
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "repair: $rerouted wires removed"
    set handle [open $pnr_dir/e5_repair_nets.txt w]
    puts $handle [join [lsort [dict keys $touched]] \n]
    close $handle

    global_route -end_incremental -congestion_report_file $pnr_dir/e5_repair_congestion.rpt
    eco_route e5_repair $old_cells
    save_stage e5_repair
}

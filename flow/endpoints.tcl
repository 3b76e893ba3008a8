# ==============================================================================
# endpoints.tcl : failing endpoints by unit and path kind, one corner
# ==============================================================================

# Inputs (environment): ENDPOINT_DB, ENDPOINT_CORNER (slow or fast),
# ENDPOINT_REPORT, and ENDPOINT_SPEF for a routed database (global route or
# placement estimates without it). GRADE_SDC selects a speed grade's constraints.
# ENDPOINT_SLACK lists endpoints below that slack in place of 0, to show
# how far from a margin the paths lie. ENDPOINT_IDEAL=1 times a built
# tree's database with ideal clocks, to give the ideal-clock margins.
foreach name {ENDPOINT_DB ENDPOINT_CORNER ENDPOINT_REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set database $::env(ENDPOINT_DB)
set corner   $::env(ENDPOINT_CORNER)
set report   $::env(ENDPOINT_REPORT)
set spef     [expr {[info exists ::env(ENDPOINT_SPEF)] ? $::env(ENDPOINT_SPEF) : ""}]
set below    [expr {[info exists ::env(ENDPOINT_SLACK)] ? $::env(ENDPOINT_SLACK) : 0.0}]
if {![string is double -strict $below]} {
    error "ENDPOINT_SLACK $below is not a number"
}
foreach file [concat $database $spef] {
    if {![file isfile $file]} {
        error "$file is missing"
    }
}
set ::env(PNR_DIR) [file dirname $database]
source [file dirname [info script]]/common.tcl

define_corners $corner
foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
}
read_db $database
apply_design_settings
if {$spef ne ""} {
    read_spef -corner $corner $spef
}

set built [expr {[llength [get_cells -hierarchical clk_trunk_*]] > 0}]
set ::clock_tree_built $built
set ::env(FLOW_SDC) [mode_constraints func]
read_constraints
# The constraints propagate the clocks once the tree is built.
set ideal [expr {[info exists ::env(ENDPOINT_IDEAL)] && $::env(ENDPOINT_IDEAL) eq "1"}]
if {$built && !$ideal} {
    set_propagated_clock [all_clocks]
} elseif {$ideal} {
    unset_propagated_clock [all_clocks]
}
if {$spef ne ""} {
    set parasitics $spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimates"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set side [expr {$corner eq "fast" ? "min" : "max"}]

proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set path [split [string map {\\ {}} [sta::get_full_name [$pin instance]]] /]
    if {[llength $path] < 2} {
        return top
    }
    regsub {\[\d+\]\.} [lindex $path 0] {.} unit
    return $unit
}

proc is_macro {pin} {
    return [expr {![$pin is_top_level_port] && [[[$pin instance] cell] name] eq $::sram_cell}]
}

proc kind_of {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set launch  [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        return crossing
    }
    if {[$start is_top_level_port] && [$end is_top_level_port]} {
        return input_to_output
    }
    if {[$start is_top_level_port]} {
        return input_to_register
    }
    if {[$end is_top_level_port]} {
        return register_to_output
    }
    if {[is_macro $start]} {
        return sram_to_register
    }
    if {[is_macro $end]} {
        return register_to_sram
    }
    return register_to_register
}

set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $below -sort_by_slack]

set table [dict create]
set worst_paths [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set key [list [unit_of [get_property $path endpoint]] [kind_of $path]]
    if {![dict exists $table $key]} {
        dict set table $key [list 0 $slack 0.0]
        dict set worst_paths $key $path
    }
    lassign [dict get $table $key] count worst total
    dict set table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set out [open $report w]
puts $out "[expr {$side eq "max" ? "setup" : "hold"}] endpoints below $below ns of $database at $corner, func mode"
puts $out "constraints: $::env(FLOW_SDC)"
puts $out "parasitics: $parasitics"
puts $out "clocks: [expr {$built && !$ideal ? "propagated" : "ideal"}]"
puts $out [format "\n%-22s %-21s %6s %9s %10s  %s" unit kind count worst_ns total_ns "worst start -> end"]
set rows {}
dict for {key figures} $table {
    lappend rows [concat $key $figures]
}
set count_all 0
set total_all 0.0
foreach row [lsort -real -index 3 $rows] {
    lassign $row unit kind count worst total
    set path [dict get $worst_paths [list $unit $kind]]
    puts $out [format "%-22s %-21s %6d %9.3f %10.3f  %s -> %s" $unit $kind $count $worst $total \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr count_all $count
    set total_all [expr {$total_all + $total}]
}
puts $out [format "\n%-44s %6d %9s %10.3f" "all endpoints below $below ns" $count_all "" $total_all]
close $out
puts "endpoints: $count_all below $below ns at $corner ($side), report $report"

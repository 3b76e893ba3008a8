# ==============================================================================
# clock_report.tcl : insertion delay and skew per clock and corner
# ==============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(REPORT_STAGE)
set ::clock_tree_built 1
load_stage $stage

# extracted wires once routed, estimates before
if {[string match 6_* $stage]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $pnr_dir/$stage.spef
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Arrivals are taken at every register and macro clock pin, midway
# between early and late, as the port budgets take them. Clock gates are
# no sinks.
set arrivals [::clock_arrival::latencies]

set block [ord::get_db_block]
set report $pnr_dir/${stage}_clocks.rpt
set channel [open $report w]
puts $channel "stage $stage, clock arrival at the sinks (ns)"
puts $channel [format "\n%-8s %-6s %-9s %6s %8s %8s %8s %8s" \
    clock corner sinks count minimum mean maximum skew]

dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
        set kind [expr {[[[$pin instance] cell] name] eq $sram_cell ? "macros" : "registers"}]
        dict for {corner time} $corners {
            dict lappend times [list $corner $kind] $time
            dict lappend times [list $corner all] $time
        }
    }
    foreach key [lsort [dict keys $times]] {
        lassign $key corner kind
        set values [dict get $times $key]
        set minimum [tcl::mathfunc::min {*}$values]
        set maximum [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "%-8s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind \
            [llength $values] [expr {$minimum * 1e9}] [expr {$mean * 1e9}] \
            [expr {$maximum * 1e9}] [expr {($maximum - $minimum) * 1e9}]]
        puts $channel $line
        puts "clock $line"
    }
}

# per branch of the trunk
source [file dirname [info script]]/clock_tree.tcl
set by_name [clock_arrivals clk]

puts $channel [format "\n%-32s %-6s %6s %8s %8s" branch corner count mean spread]
foreach inst [$block getInsts] {
    if {![string match clk_branch_* [$inst getName]] && ![string match clk_gates_* [$inst getName]]} {
        continue
    }
    set figures [clock_group_figures $by_name [clock_sinks_below [[$inst findITerm X] getNet]]]
    foreach corner [lsort [dict keys $figures]] {
        lassign [dict get $figures $corner] count mean spread
        set line [format "%-32s %-6s %6d %8.3f %8.3f" [$inst getName] $corner $count \
            [expr {$mean * 1e9}] [expr {$spread * 1e9}]]
        puts $channel $line
        puts "branch $line"
    }
}
close $channel

# ==============================================================================
# report.tcl : placed timing by mode, and the layout picture
# ==============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(REPORT_STAGE)
load_stage $stage
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set mode [file rootname [file tail [lindex $::env(FLOW_SDC) 0]]]
set report $pnr_dir/${stage}_$mode.rpt
set channel [open $report w]
puts $channel "stage $stage, constraints $::env(FLOW_SDC)"
close $channel

foreach corner {slow fast} {
    set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
    report_checks -path_delay $path_delay -scenes $corner -group_path_count 10 \
        -format end >> $report
    report_checks -path_delay $path_delay -scenes $corner -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 3 >> $report
}

# slack per path group
set channel [open $report a]
puts $channel "\nworst slack per path group"
foreach group [sta::path_group_names] {
    foreach corner {slow fast} {
        set min_max [expr {$corner eq "slow" ? "max" : "min"}]
        set paths [find_timing_paths -path_group [list $group] -path_delay $min_max -scenes $corner -group_path_count 1]
        if {[llength $paths] > 0} {
            puts $channel [format "  %-24s %-5s %8.3f" $group $corner [get_property [lindex $paths 0] slack]]
        }
    }
}
close $channel

# worst setup at slow and hold at fast, for the run records
foreach {corner min_max} {slow max fast min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts [format "%s %s %s worst slack %.3f ns" $mode $corner $min_max $worst]
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ------------------------------------------------------------------------------
# Zone densities
# ------------------------------------------------------------------------------

# Cell area over row area in each zone along x, as the floorplan sized them.
set block [ord::get_db_block]
set channel [open $pnr_dir/2_1_floorplan.figures]
set figures [read $channel]
close $channel
regexp -line {^centre_um\s+(\S+)\s+(\S+)} $figures -> centre_left centre_right
set core [$block getCoreArea]
set zones [list \
    west    [$core xMin] 100320 \
    columns_0_1 100320 [expr {round($centre_left * 1000)}] \
    centre  [expr {round($centre_left * 1000)}] [expr {round($centre_right * 1000)}] \
    columns_2_3_east [expr {round($centre_right * 1000)}] [$core xMax]]

set channel [open $report a]
puts $channel "\nplaced density by zone"
foreach {zone x0 x1} $zones {
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        if {$overlap > 0} {
            set rows [expr {$rows + $overlap * double([$box dy])}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x >= $x0 && $x < $x1} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set line [format "  %-18s %6.1f%%" $zone [expr {100.0 * $cells / $rows}]]
    puts $channel $line
    puts "density $line"
}
close $channel

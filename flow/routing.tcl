# ==============================================================================
# routing.tcl : detailed routing with antenna repair rounds
# ==============================================================================

set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Each round removes the fill to make way for the diodes and places it
# again after them. In r06 one net was left after a single round, so up
# to three are run.
proc route_with_antennas {stage} {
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
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
        filler_placement $::fill_cells
        check_placement -verbose
        global_connect
        detailed_route {*}$arguments
    }
    set violations [check_antennas -report_file $report]
    puts "antenna nets after routing: $violations"

    global_connect
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

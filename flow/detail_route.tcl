# ==============================================================================
# detail_route.tcl : fill, detailed routing and antenna check
# ==============================================================================

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 5_1_grt

if {![grt::have_routes]} {
    utl::error FLW 70 "5_1_grt holds no global routes"
}

# Detailed routing takes most of the run, so it starts only from a global
# route without overflow (the stage before stops on one) and with setup
# within 0.2 ns of met on the routed estimates.
estimate_parasitics -global_routing
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup < -0.2} {
    utl::error FLW 71 [format "setup %.3f ns on routed estimates, repair before routing" $worst_setup]
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break Metal1 spacing
# (M1.b) beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_arguments [list \
    -output_drc $pnr_dir/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments

# One more round where the routed wires break an antenna rule. The fill
# makes way for the diodes and is placed again after them.
if {[check_antennas -report_file $pnr_dir/5_2_route_antennas.rpt] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route {*}$route_arguments
    check_antennas -report_file $pnr_dir/5_2_route_antennas.rpt
}

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 5_2_route

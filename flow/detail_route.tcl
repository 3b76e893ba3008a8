# ==============================================================================
# detail_route.tcl : fill, detailed routing and antenna check
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

set ::clock_tree_built 1
load_stage 5_1_grt

if {![grt::have_routes]} {
    utl::error FLW 70 "5_1_grt holds no global routes"
}

# Detailed routing takes most of the run, so it starts only from a global
# route without overflow (the stage before stops on one) and with setup
# within 0.2 ns of met on the routed estimates. The 150 MHz grade allows
# 0.4 ns (ROUTE_SETUP_GATE): timed at 6.66 ns, the refit and vote
# sequencer paths of the 1.0 block read 0.41 to 0.61 ns worse on its
# global route estimates than on its extracted wires (run r29).
set setup_gate -0.2
if {[info exists ::env(ROUTE_SETUP_GATE)]} {
    set setup_gate $::env(ROUTE_SETUP_GATE)
}
estimate_parasitics -global_routing
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup < $setup_gate} {
    utl::error FLW 71 [format "setup %.3f ns on routed estimates, repair before routing" $worst_setup]
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break Metal1 spacing
# (M1.b) beside some neighbours.
filler_placement $::fill_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

route_with_antennas 5_2_route
save_stage 5_2_route

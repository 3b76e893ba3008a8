# ==============================================================================
# global_route.tcl : global routing, antenna repair and routed timing
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/macro_diodes.tcl

set ::clock_tree_built 1
load_stage 4_cts

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tracks and layers
# ------------------------------------------------------------------------------

# The floorplan put the tracks on the cell grid (0.48 um in x, 0.42 um in
# y), in place of the platform's, which miss it. Stop here if a stage
# lost them.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"
        || [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] != 480
        || [lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0] != 420} {
        utl::error FLW 60 "$layer: tracks are not at 0.48 um in x and 0.42 um in y"
    }
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the pin access of every cell and of the macros, so most
# of its capacity is held back for the detailed router. Long nets go to
# Metal3 to Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------------------------
# Diodes at the SRAMs
# ------------------------------------------------------------------------------

# A level with MACRO_DIODES = 1 placed its diodes at the SRAMs ahead of
# global placement (flow/global_place.tcl). The clock pins' spares join
# the tree's leaf nets here, and a net that a repair since then split gets
# a diode of its own.
set macro_diode_level [expr {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES) == 1}]
if {$macro_diode_level} {
    macro_diodes $pnr_dir/5_1_grt_macro_diodes.txt
    global_connect
    check_macro_diodes
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $pnr_dir/5_1_grt_congestion.rpt

# ------------------------------------------------------------------------------
# Timing repair on routed estimates
# ------------------------------------------------------------------------------

# Wires read longer here than on placement estimates, so setup and hold are
# repaired again, and the touched nets are routed again incrementally. The
# margins cover the step to extracted wires, which took 0.18 ns of setup
# from the register port crossing and left the macro inputs 0.03 ns of
# hold at fast.
estimate_parasitics -global_routing
puts "after global routing, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

apply_repair_limits

global_route -start_incremental
# Slew and capacitance with a margin of 20%, since the extracted wires
# load the drivers more than the estimates: in r06 bank 0's SRAM read
# enables came out at 0.68 ns against the pin limit of 0.595 ns.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 10 -skip_buffer_removal
# The repair can string dozens of buffers in a row on a refit path, all at
# one spot, which legalization then spreads past the routing gate. A level
# with ROUTE_CHAIN_REMOVAL = 1 removes such chains, routes again and
# repairs the paths by sizing, pin swaps and cloning alone. Removing them
# inside the incremental route takes the repair after it to 48 GB.
if {[info exists ::env(ROUTE_CHAIN_REMOVAL)] && $::env(ROUTE_CHAIN_REMOVAL) == 1} {
    global_route -end_incremental
    remove_buffer_chains
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $pnr_dir/5_1_grt_congestion.rpt
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.15 -skip_buffering -repair_tns 100 -max_passes 10
}
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
# a buffer that the repair put between a diode and its pin gives the new
# net a diode of its own
if {$macro_diode_level} {
    macro_diodes $pnr_dir/5_1_grt_macro_diodes_repair.txt
}
detailed_placement
if {$macro_diode_level} {
    global_connect
    check_macro_diodes
}
global_route -end_incremental -congestion_report_file $pnr_dir/5_1_grt_congestion.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $pnr_dir/5_1_grt_antennas.rpt

global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing on routed estimates
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_1_grt

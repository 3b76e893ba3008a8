# ==============================================================================
# detail_place.tcl : legal placement and timing repair at both corners
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 3_2_gpl

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement
detailed_placement
improve_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, both with
# ideal clocks, so hold here covers the macros' input hold and the port
# paths. The clock tree stage repeats both.
estimate_parasitics -placement
apply_repair_limits
repair_design
# The 150 MHz grade repairs setup to the ideal-clock margin that its clock
# budget asks of the register paths (PLACE_SETUP_MARGIN). The repair can
# string buffers in a row on a path (40 on a divider path in run r24, which
# left it at -0.60 ns), so such chains are removed and the paths repaired
# again by sizing, pin swaps and cloning alone.
if {[info exists ::env(PLACE_SETUP_MARGIN)]} {
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -max_passes 10
    remove_buffer_chains
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_buffering \
        -repair_tns 100 -max_passes 10
} else {
    repair_timing -setup -repair_tns 100 -max_passes 10
}
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 10

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Supplies of the new cells
# ------------------------------------------------------------------------------

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
require_constrained
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 3_place

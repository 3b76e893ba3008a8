# ==============================================================================
# global_place.tcl : global placement, scan chains and electrical repair
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 3_1_slices

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The sliced registers and the macros are FIRM, so the rest of the logic is
# placed around them. A density of 0.60 keeps the centre within the local
# density that its zone was sized for.
global_placement -timing_driven -routability_driven -density 0.60 \
    -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source [file dirname [info script]]/chains.tcl

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Every port that switches gets its own buffer, so the neighbours see one
# known cell at each pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
apply_repair_limits
repair_design

report_design_area
save_stage 3_2_gpl

# ==============================================================================
# compact.mk : flow settings of the compact derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The 4:1 slot of 2,840 x 710 um, with 1.0's margins, bank columns and
# keep-outs found by the floorplan stage on the new outline. The layer
# table leaves the centre for the band of bank column 1.
export FLOOR_DIE_UM     := 2840.00 710.00
export LAYER_TABLE_ZONE := column_1

# 7 threads on any core, so that the compact shares the machine with the
# other levels in make signoff and its runs repeat
override THREADS := 7
override CPUS    := 0-14

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export LAYER_TABLE_COLUMNS := 0 1
export PLACE_DENSITY       := 0.70
export PLACE_PADDING       := 0
export LAYER_TABLE_FILL    := 0.55
export LANE_STRIP_ROWS     := 14

# ideal-clock margin of the register paths, so that the skew budget at slow,
# this margin less 0.10 ns, covers the tree (specification, section 12.8)
export PLACE_SETUP_MARGIN  := 0.55

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Setup on global route estimates that detailed routing starts from
# (flow/detail_route.tcl). On the compact's own first route (run r40) the
# worst endpoints of every unit came out 0.57 to 0.63 ns better extracted
# than on the estimates for register paths, and 0.21 ns better for the
# track input, the smallest gain.
export ROUTE_SETUP_GATE := -0.20

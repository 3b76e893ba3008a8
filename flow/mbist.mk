# ==============================================================================
# mbist.mk : flow settings of revision 1.2 with memory self-test
# ==============================================================================

# Revision 1.2 is synthesized with revision 1.1's settings (flow/config.mk)
# and placed and routed through 1.0's stages in 1.0's outline, with 1.0's
# pins, grid, macro places and slice sites, and the clock tree of the
# low-power level.

# 7 threads on any core, so that the level shares the machine with the
# other levels in make signoff and its runs repeat
override THREADS := 7
override CPUS    := 0-14

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Starting utilization in 1.0's outline, from the level's first synthesis
# (56.6%). The self-test adds 4,275 cells to the low-power netlist, which
# started at 53.1%.
UTILIZATION := 56.6

# 1.0's ceiling after routing, and after placement that ceiling less the
# low-power block's growth from placement to routing (2.4 points)
export UTILIZATION_PLACED_MAX := 67.5
export UTILIZATION_FINAL_MAX  := 70.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# the groups of the tree, gated ones among them, balanced at slow and fast
# together against 1.0's skew budgets (specification, section 9.2)
export CLOCK_BALANCE_CORNERS := slow fast

# The peak search gate's registers span the centre and columns 2 and 3,
# and the self-test gate's registers all eight banks and the centre, so
# each gate is cloned per zone of its registers.
export CLOCK_GATE_CLONES := peak_search/scan_gate/gate_cell mbist/test_gate/gate_cell

# leaf drivers of the tree given sg13g2_buf_4 where the sinks' slew allows
export CLOCK_LEAF_CELL := sg13g2_buf_4

# leaf trim window (ns), as the low-power level's
export CLOCK_LEAF_WINDOW := 0.10

# The self-test gate's centre registers spread over the whole centre, so
# its clones split the centre in two halves (specification, section 14).
export CLOCK_GATE_CENTRE_SPLIT := mbist/test_gate/gate_cell

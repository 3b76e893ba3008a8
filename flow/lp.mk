# ==============================================================================
# lp.mk : flow settings of the low-power implementation
# ==============================================================================

# The low-power RTL is synthesized with revision 1.1's settings
# (flow/config.mk) and placed and routed through 1.0's stages in 1.0's
# outline, with 1.0's pins, grid, macro places and slice sites.

# 7 threads on any core, so that the level shares the machine with the
# other levels in make signoff and its runs repeat
override THREADS := 7
override CPUS    := 0-14

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# starting utilization in 1.0's outline, from the level's first synthesis
# (53.1%, specification section 13)
UTILIZATION := 53.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# the groups of the tree, gated ones among them, balanced at slow and fast
# together against 1.0's skew budgets (specification, section 9.2)
export CLOCK_BALANCE_CORNERS := slow fast

# The peak search gate's registers span the centre and columns 2 and 3, so
# the gate is cloned per zone (specification, section 13.8).
export CLOCK_GATE_CLONES := peak_search/scan_gate/gate_cell

# leaf drivers of the tree given sg13g2_buf_4 where the sinks' slew allows
export CLOCK_LEAF_CELL := sg13g2_buf_4

# leaf trim window (ns), narrower than 1.0's 0.14 ns, since the groups
# balanced at both corners stand further apart at slow
export CLOCK_LEAF_WINDOW := 0.10

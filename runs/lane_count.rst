.. ============================================================================
.. lane_count.rst : run r02, cell count at both lane counts
.. ============================================================================

==========================================
r02 Synthesis at both lane counts
==========================================

1 Run
=====

The RTL with the rebuilt refit was synthesized by the flow's ORFS
synthesis (``make synth``, ABC_AREA = 1, abc at 7.3 ns against the slow
library, hierarchical) at ``LANES`` = 8 (commit d14a8d4). The same flow
was run in a scratch folder with ``VERILOG_TOP_PARAMS`` = ``LANES 4`` on
the RTL of commit 6df8756, which differs only in the register port
constraints. The lines below are from each run's ``synth_stat.txt``.

::

    LANES 8:  42589 cells (8 of them SRAMs), 1163466 um2 with SRAMs
    LANES 4:  40621 cells (8 of them SRAMs), 1128522 um2 with SRAMs

2 Result
========

The counts are given in the table below. The flow's floorplan stage
removes ABC's buffers, which gives the third column at 8 lanes.

========  ==================  ==================  ==================
LANES     Standard cells      Without ABC         Cell area (um2)
                              buffers
========  ==================  ==================  ==================
8         42,581              39,716              703,398
4         40,613              not measured        668,359
========  ==================  ==================  ==================

Both counts stand well above the 31,000 cells of the specification. The
storage that the specification fixes in flip-flops (slot contexts, layer
table) and the scan flip-flops of this library take most of the area, and
the lane count moves the total by less than 5%.

3 Decision
==========

``LANES`` stays 8. The 4-lane count lies nearer 31,000, but the 4-lane
block cannot meet the track interval of 192 cycles that the exit criteria
and the locked limits require. The testbench, built with ``LANES`` = 4 in
a scratch copy of commit 6df8756, measured the figures in the table
below. The 8-lane figures are those of commit aa3fd16, whose refit takes
two cycles more.

==========================  ==========  ==========  ==========
Figure                      LANES 8     LANES 4     Limit
==========================  ==========  ==========  ==========
Track interval (cycles)     136         200         192
Lone-track latency          220         282         288
==========================  ==========  ==========  ==========

The 4-lane run of the workload failed with
``track interval 199.94 cycles, limit 192``. Its latency left 6 cycles of
margin.

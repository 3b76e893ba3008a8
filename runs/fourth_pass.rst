.. ============================================================================
.. fourth_pass.rst : run r08, first complete sign-off run
.. ============================================================================

==========================================
r08 First complete sign-off run
==========================================

1 Run
=====

The RTL of commit 02ca090 (registered word select in the layer table) and
the flow of commit 4b81026 (slew repair to 0.75 ns, corner wire
capacitance in the estimates, routed ECO stage) were built from an empty
build folder to GDS in 47 minutes of flow stages on 8 threads. The whole
sign-off then ran in one ``signoff run --record``, in both modes and at
every corner, with every check and the pending list empty.

2 Result
========

Every check passed except ``clocks``. The tool's lines are below.

::

    PASS  design size bench placement structure antenna grid crossings coverage
          equiv electrical parasitics corners macros slack constrained exceptions
          sdc power routing gatesim ir mutants rtl lvs drc goals
    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 159.43 ps (at most 150),
          g_lane[1].vote_lane/v2_zb[14]$_DFF_PN0_/CLK; 6 of 7736 pins over
    figures: setup_slack_ns=0.80939 hold_slack_ns=0.04891 power_mw=50.619
             synth_cells=44446 die_area_um2=2.2632e+06

The gate-level runs measured a track interval of 136 cycles and a lone
latency of 220 cycles on the synthesized and on the final netlist, as on
the RTL. The main figures are given in the table below.

==============================  ==========  ==========
Figure                          r07         r08
==============================  ==========  ==========
Setup WNS, func, slow (ns)      -1.198      +0.809
Hold WNS, fast (ns)             +0.050      +0.049
Failing setup endpoints         40          0
Logic cells (sign-off size)     n/a         41,632
Utilization after routing       64%         64.5%
Clock skew (ns)                 n/a         0.661
Clock-pin slew, typical (ps)    n/a         159
Static IR drop                  n/a         0.103%
Power, workload (mW)            n/a         50.6
==============================  ==========  ==========

The flow itself read +0.416 ns of setup and +0.022 ns of hold after
routing in all modes together, and the ECO stage repaired the hold to
+0.05 ns. Global routing had no overflow.

3 Cause and fix
===============

The six pins share one leaf buffer (``sg13g2_buf_8``) of the gated clock
of vote lane 1. The slew at its sinks is 213 ps at slow and 159 ps at
typical. The ECO stage now sizes up every clock leaf buffer whose sinks
pass 180 ps at slow (commit f8a7991). On this layout it took that buffer
to ``sg13g2_buf_16``.

The four-state simulation (``make checks``) also failed on this layout:
``cfg_rdata`` was unknown after the first layer table write, which took the
table's read word, never loaded since reset, as its read data. Commit
dc6269d keeps the unit's own read data on a write, and the four-state run
of the RTL passes with it. The scan shift simulation, the slice check (all
872 registers on their sites) and the target check passed on r08. The
clock check stopped in every session, because the flow's corner wire
setting asked for a corner that its single-corner sessions do not define;
dc6269d fixed that, and the check was not repeated on r08.

.. ============================================================================
.. compact_r36_r39.rst : runs r36 to r39, the compact placed
.. ============================================================================

=====================================================
r36 to r39 Compact derivative, placement and tree
=====================================================

1 Runs
======

All four runs take the netlist of the 1.1 ECO's synthesis (the file that
``caulk_zf_eco`` names), the floorplan of specification section 12.2 and
7 threads. They ran on working copies between commits 9834712 and a3938ce.

- r36: global placement with 1.0's settings and two regions for the layer
  table, in a scratch folder; failed.
- r37: global placement with the layer table region and lane strips
  (``make compact-place``), density 0.70 without padding; placed.
- r38: the clock tree stage on r37; failed in legal placement.
- r39: the region removed once global placement ends, placement and clock
  tree again.

2 Placement density and the region (r36)
========================================

The floorplan stage reported the zones after scan of specification
section 12.3: the centre's units without the layer table fill 66.0% of its
free rows, and the layer table alone is 128.6% of column 1's band. The
first placement held the table in a region over the whole band of columns
0 and 1, with 1.0's density of 0.60 raised to 0.72 and 1.0's padding of
one site. The placer's own figures show why it could not converge::

    [INFO GPL-0019] Utilization:                    75.903 %     (top level)
    [INFO GPL-0019] Utilization:                    61.311 %     (layer_table_band)
    [INFO GPL-0042] Number of overflowed tiles: 7429 (19.24%)
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  833 overflow: 0.197 HPWL: 2504422829

A region is a fence to the placer: the top level saw the region as
blocked (991 dummy cells over it), so the lanes of columns 0 and 1 had no
room in their own band and the rest of the block stood at 75.9%. The next
try put those lanes in the region too, at a density of 0.70 without
padding and a region fill of 0.62. The placer diverged again (overflow
0.198), and legal placement then failed on 488 cells, 150 of them in
``cfg_regs`` and 50 in ``cfg_port``, which the placer had pushed over the
macro rows of columns 0 and 1, where no row lies within reach::

    [INFO DPL-0034] Detailed placement failed on the following 488 instances:
    [ERROR DPL-0036] Detailed placement failed.

Two trials on the same slices database separated the causes: without any
region the placer converged at a density of 0.70, and with the region
filled to 0.55 it converged as well (iteration 963).

3 Layer table region with lane strips (r37)
===========================================

The region now holds the layer table alone, without its 112 constant
registers, and leaves 14 rows free along each macro row for the slices,
the lanes and the repair buffers. It runs east from the west keep-out of
column 0 until the table fills 0.55 of it::

    layer table region: 7775 cells, 168195 um2, in 90.32 211.68 1168.88 495.18
    [INFO GPL-0019] Utilization:                    60.539 %     (top level)
    [INFO GPL-0019] Utilization:                    57.151 %     (layer_table)
    [INFO GPL-1001] Global placement finished at iteration 944

Legal placement passed and timing repair with ideal clocks ended at
+0.228 ns at slow, on the refit slot select to the context word
(``refit/rf_slot[1]`` to ``refit/word[47]``), with 31 refit endpoints
below 0.6 ns and none in the vote sequencer.

4 The region in legal placement (r38)
=====================================

The clock tree stage failed in its first legal placement::

    [INFO DPL-0034] Detailed placement failed on the following 102 instances:
    [INFO DPL-0035]  clkbuf_3_1__f_layer_table\/g_word\[46\].word_clk
    [ERROR DPL-0036] Detailed placement failed.

Legal placement keeps every cell that is not in a region out of it. The
tree builder put buffers of the table's gated word clocks (64 clock
gates) beside their registers inside the region, and the cells that could
not be placed were such clock buffers, the placement stage's repair
buffers (``place*``, ``wire*``) and a lane's gated clock buffer, which had
to move to the full lane strips beyond the displacement limit. The log
of r38 was not kept; the lines above were read from it during the run. The region is therefore removed once global
placement has placed the table (``flow/global_place.tcl``), and legal
placement, the tree and repair treat the band as any other.

5 Placement and tree (r39)
==========================

With the region removed after global placement, placement, legal
placement and the clock tree passed. The figures are given in the table
below beside r37's.

=======================================  ==============  ==============
Figure                                   r37             r39
=======================================  ==============  ==============
Setup at slow, ideal clocks, placed      +0.228 ns       +0.200 ns
Hold at fast, ideal clocks, placed       +0.02 ns        +0.02 ns
Design area placed                       1,330,020 um²   1,329,561 um²
Group balance, buffers (rounds)          n/a             281 (3)
Leaves trimmed, buffers                  n/a             371 (321 leaves
                                                         in round 1)
``clk`` skew at the tree, slow / fast    n/a             0.230 / 0.198 ns
Setup, hold after the tree's repair      n/a             +0.12, +0.09 ns
Design area after the tree               n/a             1,392,853 um²
=======================================  ==============  ==============

The group balance ended with the group means at slow from 2.643 to
2.738 ns, against 1.0's 2.815 to 2.907 ns. At fast the means are not
balanced: the centre's branch stands at 1.192 ns and bank 2's at
1.292 ns, and that 0.10 ns is most of the fast skew. The tree's skew at
fast on placement estimates was 0.172 ns in 1.0 (r32) and came out at
0.138 ns extracted.

The worst register path at placement, +0.20 ns, would leave a skew budget
of 0.10 ns at slow by the rule of specification section 9.2, a third of
what the tree gives. Placement therefore repairs setup to an ideal-clock
margin of 0.55 ns (``PLACE_SETUP_MARGIN`` in ``flow/compact.mk``), as the
150 MHz grade does to 0.45 ns. Trials on r39's global placement gave
0.458 ns at a margin of 0.45 and 0.551 ns at 0.55, with the design area
unchanged (1,329,609 and 1,329,649 um²); r40 builds with 0.55.

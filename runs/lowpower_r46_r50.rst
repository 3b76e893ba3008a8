.. ============================================================================
.. lowpower_r46_r50.rst : runs r46 to r50, the low-power block built
.. ============================================================================

=========================================================
r46 to r50 Low-power implementation, tree and routing
=========================================================

1 Runs
======

r46 built revision 1.1's netlist through 1.0's stages up to the clock
tree with the first balance of the tree's groups at slow and fast
together. r47 is the low-power block's first build, from synthesis to
the clock tree, at commit 6ea2593. r48 ran the clock tree stage alone on
r47's placement with the changes below, on working copies between
commits 6ea2593 and b57d9ac, and tried power recovery by cell sizing on
one of its trees. r49 routed one of r48's trees to GDS with the flow's
later stages, run by hand, and r50 built the block with ``make
lp-final`` and its views at commit 27786b7. Each stage after placement
ran with 7 threads. r46's databases and logs were on a machine that was
replaced before this record was written, so its figures below are those
read from its logs at the time.

2 r46, revision 1.1 balanced at both corners
============================================

Balancing 1.1's groups at slow alone left their means 0.10 ns apart at
fast in the compact (release 1.3). r46 chose each group's buffer count by
its worse share of 1.0's skew budget (0.39 ns at slow, 0.17 ns at fast)
on 1.1's netlist in the 1.0 outline. The group means came to 2.765 to
2.881 ns at slow and 1.263 to 1.360 ns at fast, and the skew at the tree
to 0.210 ns at slow and 0.132 ns at fast, against 1.0's 0.204 and
0.172 ns. A first version that let a group pass the slow target drew the
leaf trim's target up with it and took 1,126 trim buffers, so the balance
was held under the slow target (commit 67c484f).

3 r47, first build
==================

Synthesis of the low-power RTL gave 45,325 cells with the macros
(specification section 13.7). The floorplan stage placed them at 53.1% of
1.0's core::

    floorplan: 43788 cells, 697492 um2 without 2844 ABC buffers; utilization 53.1%, centre units at 64.2% of the centre

Placement met timing with ideal clocks, scan flip-flops, gates, 5%
derates and the uncertainties: +0.079 ns at slow and +0.023 ns of hold
at fast, 1,341,847 um² (62% of the core), with zone densities of 53.1%
west, 58.5% in columns 0 and 1, 51.6% in the centre and 52.0% in columns
2 and 3. The new enables kept their margin at the macros: ``A_MEN`` and
``A_WEN`` +3.447 ns at slow (from bank 4's ``fwd_sel_q``) and +0.153 ns
of hold at fast, ``B_MEN`` +4.163 ns and +0.077 ns.

The clock tree stage then added 1,799 leaf trim buffers, against 104 on
1.0, with sg13g2_buf_4 on 1,342 of 1,435 leaves. An earlier try without
the smaller leaf cell took 1,930. The leaves stood 2.898 to 3.204 ns
at slow after the balance, but only 11 of them were later than 3.064 ns,
all below the peak search's gate::

    clkbuf_leaf_6_peak_search/scan_clk   sg13g2_buf_8  7 sinks  3.204 ns  x 1343.5 um
    clkbuf_leaf_2_peak_search/scan_clk   sg13g2_buf_8  8 sinks  3.178 ns  x 1434.2 um
    ...
    clkbuf_leaf_45_peak_search/scan_clk  sg13g2_buf_8  3 sinks  2.943 ns  x 2676.0 um

The gate stands at x = 2,068 um, and its 601 registers spread from
1,343 to 2,767 um over the centre and columns 2 and 3 (71, 320 and 210
registers). The tree builder drove the western leaves through 620 um of
wire from one buffer at x = 1,963 um. Their lag set the trim's target,
and every other leaf was padded up to it.

4 r48, the clock tree stage
===========================

The clock tree stage was run on r47's placement with the following
changes, each on top of the last that stayed.

===  ===========================================  ======  =======  =======  ===========  ===========
Try  Change                                        Trim    buf_4    Clock    Skew, slow   Skew, fast
                                                   buffers  leaves   (mW)
===  ===========================================  ======  =======  =======  ===========  ===========
r47  none                                          1,799   1,342    14.7     0.293        0.210
A    peak search gate cloned per zone, no          951     0        n/a      n/a          n/a
     smaller leaf cell
B    A with the smaller leaf cell                  1,086   1,358    n/a      n/a          n/a
C    A, the fast target no limit in the balance    343     0        15.9     0.245        0.174
D    C with the smaller leaf cell                  529     1,358    13.5     0.227        0.171
E    D, swapped leaves checked after each          177     1,283    12.8     0.250        0.167
     put-back
F    E, leaf trim window 0.10 ns                   384     1,283    n/a      0.229        0.167
===  ===========================================  ======  =======  =======  ===========  ===========

The clock figure is the clock group of OpenROAD's ``report_power`` at
slow with the tool's default activities on placement estimates, read
only to compare the trees (1.0's tree gives 15.7 mW the same way). The
skew is the clock report's on placement estimates after the stage.

Cloning the peak search's gate per zone (A) put each part of its tree
at its registers, and the latest leaf fell to 3.064 ns. The balance at
both corners (r46's rule) then still left the groups 0.20 ns apart at
slow (2.824 to 3.025 ns) with 0.03 ns at fast, because the gated and
deeper groups are later at slow than their fast arrival predicts
(the slot contexts' hit gates 3.02 ns slow, 1.35 ns fast; the bank
branches 2.82 ns and 1.35 ns). Held under both targets, no buffer could
be added to the bank branches, and the leaf trim padded their leaves
one by one instead. With the fast target no longer a limit (C) the
groups came to 2.878 to 3.026 ns at slow and 1.312 to 1.408 ns at fast.
The smaller leaf cell (D) cut the clock group by 2.4 mW, but its target
rose to 3.112 ns: a leaf put back to sg13g2_buf_8 loads its parent again
and delays its swapped siblings. Checking again after each put-back (E)
kept the target at 3.064 ns. The narrower window (F) brought the skew at
slow from 0.250 to 0.229 ns for 207 more trim buffers, since 1.0's skew
grew from 0.204 to 0.333 ns and the compact's from 0.230 to 0.415 ns
between the tree and the extracted layout.

Power recovery by cell sizing was tried on D's tree with ``repair_timing
-recover_power 100 -setup_margin 0.10`` (136 s). It took the
combinational group of the same report from 65.7 to 64.8 mW and the
sequential group from 64.2 to 64.0 mW at the default activity of 0.1,
and the worst setup slack from +0.13 to +0.06 ns. The combinational
cells take 2.83 mW of 1.1's 49.28 mW at the workload's activity, so the
sizing would recover about 0.05 mW. It was left out of the flow.

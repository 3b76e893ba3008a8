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

====  ================================================  ============  ============  ==========  ==========  ==========
Try   Change                                            Trim buffers  buf_4 leaves  Clock (mW)  Skew slow   Skew fast
====  ================================================  ============  ============  ==========  ==========  ==========
r47   none                                              1,799         1,342         14.7        0.293       0.210
A     peak search gate cloned per zone, no leaf cell    951           0             n/a         n/a         n/a
B     A with the smaller leaf cell                      1,086         1,358         n/a         n/a         n/a
C     A, the fast target no limit in the balance        343           0             15.9        0.245       0.174
D     C with the smaller leaf cell                      529           1,358         13.5        0.227       0.171
E     D, swapped leaves checked after each put-back     177           1,283         12.8        0.250       0.167
F     E, leaf trim window 0.10 ns                       384           1,283         n/a         0.229       0.167
====  ================================================  ============  ============  ==========  ==========  ==========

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

5 r49, tree E routed
====================

Tree E of r48 was routed with the flow's stages, run by hand on its
database. Global routing ended without overflow (36.5% of the resources
on Metal2 to Metal5) and with +0.07 ns of setup and +0.05 ns of hold
after its repair. The detailed route took 21 minutes and left no
violation and no antenna net. On the extracted wires before the routed
ECO stage the worst setup was +0.206 ns and hold +0.046 ns. The stage
sized up 73 leaf drivers whose sinks passed 0.18 ns of slew at slow, 72
of them leaves that the tree had given sg13g2_buf_4.

The skew of the final database came to 0.417 ns at slow and 0.202 ns at
fast, over 1.0's budgets of 0.39 and 0.17 ns. The branch means showed
why:

==========================  ==============  ==============  ==========
Branch, slow (ns)           Tree            Extracted       Change
==========================  ==============  ==============  ==========
``clk_branch_bank_0``       3.051           3.040           -0.011
``clk_branch_bank_5``       3.046           2.862           -0.184
``clk_branch_column_2``     3.014           2.813           -0.201
``clk_gates_bank_4``        2.944           2.735           -0.209
``clk_gates_column_3``      2.936           2.744           -0.192
``clk_gates_centre``        2.999           2.919           -0.080
``clk_gates_column_0``      3.006           2.968           -0.038
==========================  ==============  ==============  ==========

Every group below the east taps (columns 2 and 3) came 0.14 to 0.21 ns
earlier on the extracted wires than on the placement estimates, and
those below the west taps 0.01 to 0.08 ns. The routed ECO stage was
given a tap balance for this level (commit 27786b7). Run on r49's routed
database it took the taps' means on the corner-scaled wires of the
repair and gave the centre one buffer and each east tap two. The east
groups moved as predicted (+0.24 ns at slow, +0.09 ns at fast), and the
fast skew fell to 0.143 ns, but the centre came 0.15 ns late and the
slow skew rose to 0.461 ns. The scaled wires put the west and centre
taps about 0.1 ns later than the clock check's wires do, and a
balance of means leaves out the centre's own spread of 0.32 ns. The
balance was changed to take the arrivals as the clock check reads them
and to choose the tap counts by the skew over all sinks (commit
585afb7).

The count check was run on r49's final netlist and passed, with the two
clones of the peak search gate at 3,264 edges each. A copy of that
netlist with the centre clone's ``GATE`` moved to its ``SCE`` net
(``scan_en``, low in the workload) failed::

    count-check: FAIL 38 lock-step misses
    count-check: FAIL peak_centre: 0 edges, expected 3264 (rtl:3264)

6 r50, the level built
======================

r50 ran ``make lp-final lp-views lp-power-shift`` at commit 585afb7 with
tree F of r48. Its views are committed in views/lp/ (commit 1f432e2).
The routed ECO stage found the taps' ranges below on the routed wires
and chose one buffer ahead of each east tap::

    eco: tap column_0 slow 2.791 to 3.043 ns, fast 1.290 to 1.396 ns
    eco: tap column_1 slow 2.811 to 3.062 ns, fast 1.297 to 1.405 ns
    eco: tap centre   slow 2.839 to 3.156 ns, fast 1.273 to 1.402 ns
    eco: tap column_2 slow 2.725 to 2.935 ns, fast 1.246 to 1.331 ns
    eco: tap column_3 slow 2.739 to 2.933 ns, fast 1.248 to 1.332 ns
    eco: tap buffers 0 0 0 1 1, 0.94 of the skew budget at the worse corner

The final database has a skew of 0.361 ns at slow and 0.124 ns at fast,
with the latest sink at 3.141 and 1.397 ns. The flow's final timing was
+0.08 ns of setup and +0.05 ns of hold, and the design area 1,403,540 um²
(64% of the core). Global routing ended without overflow (Metal2 64.7%,
Metal3 60.0%, Metal4 23.8%, Metal5 22.0%), and the routed wire length is
3,373,898 um. The tree's group means per corner, after the balance and
on the final database, are in runs/lowpower_r50_clock_groups.txt; after
the balance they lie from 2.878 to 3.026 ns at slow and from 1.312 to
1.408 ns at fast.

Sign-off's power check on r50's database, run by hand (``signoff run
signoff/caulk_zf_lp.toml --only power``), gave 35.46 mW at typical
against the goal of 42.4 mW and 1.1's 49.28 mW:

==================  ==========  ==========  ==========
Group (mW)          1.1 (r41)   r50         Change
==================  ==========  ==========  ==========
Macros              12.86       7.62        -5.24
Sequential          18.56       13.72       -4.84
Clock               15.04       11.25       -3.79
Combinational       2.83        2.87        +0.04
Leakage             0.013       0.013
Total               49.28       35.46       -13.82
==================  ==========  ==========  ==========

The stage times were 356 s for the tree, 163 s for global routing, 1,383
s for the detailed route and 1,801 s for the routed ECO stage, the last
beside a CI run. The layout picture is runs/layout_r50_lp.png.

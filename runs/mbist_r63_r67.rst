.. ============================================================================
.. mbist_r63_r67.rst : runs r63 to r67, the revision 1.2 block built
.. ============================================================================

=========================================================
r63 to r67 Revision 1.2, placement, trees and routing
=========================================================

1 Runs
======

r63 is the first build of revision 1.2 (level ``caulk_zf_mbist``), from
synthesis to placement, on the sources of commit 1c1b89b. r64 ran the
clock tree and global route stages on r63's placement with the macro
clock fix of commit 5ed1c0e, and its detailed route was ended in its
first iteration once the tree had been read. r65 built the block from
synthesis to GDS with ``make mbist-final`` at commit 733ff9b, with the
self-test gate's centre split. r66 ran the routed ECO stage and the final
stage again on r65's route at commit aaae976, and then the level's views
(``make mbist-views``), sign-off's full run (``signoff run
signoff/caulk_zf_mbist.toml``), the own checks (``make mbist-checks``),
the scan shift power estimate and the power corners. r67 is sign-off's
run with the release bars (``--release``) on r66's build. Every stage
after placement ran with 7 threads. These are development builds, made
stage by stage in one build folder, and not the release build, which
``make signoff`` makes from a clean checkout.

2 r63, synthesis and placement
==============================

Synthesis gave 49,592 cells by sign-off's count, 4,275 more than the
low-power block (specification 14.11), and the floorplan stage placed
them at 56.6% of 1.0's core. Placement met timing with ideal clocks, scan
flip-flops, the clock gates, 5% derates and the uncertainties: +0.132 ns
at slow (``refit/z0_unit/acc[53]``) and +0.020 ns of hold at fast, against
+0.079 and +0.023 ns for the low-power block (r47). The zone densities
were 57.5% west, 65.6% in columns 0 and 1, 57.4% in the centre and 58.7%
in columns 2 and 3 (low-power block 53.1, 58.5, 51.6 and 52.0%). The
target check missed one item, the utilization after placement, 66.3%
against 1.0's 65.0%, which specification 14.12 then derived for the level
(67.5%).

The self-test's own paths at placement are given in the table below, at
slow for setup and at fast for hold.

================================================  ==========  ==========
Path                                              Setup (ns)  Hold (ns)
================================================  ==========  ==========
Pin registers to ``A_BIST_ADDR``                  +5.92       +0.020
Pin registers to ``A_BIST_DIN``                   +6.53       +0.032
Pin registers to ``A_BIST_MEN``, ``A_BIST_WEN``   +5.94       +0.022
Pin registers to ``B_BIST_ADDR``                  +5.92       +0.022
Pin registers to ``B_BIST_MEN``, ``B_BIST_REN``   +5.38       +0.024
Broadcast stage to the pin registers              +4.23       +0.17 or more
``rd_q`` to the compare and the results           +2.65       +0.17 or more
Bank results to the column read-out stage         +2.78       +0.17 or more
Column read-out to the centre read-out stage      +3.57       +0.17 or more
Centre read-out to ``port_rdata`` (west)          +3.82       +0.17 or more
Fail flags to the column and centre gather        +5.18       +0.17 or more
================================================  ==========  ==========

``*_BIST_EN`` has no timing arc in the macro's Liberty, as specification
14.5 expects. ``signoff run signoff/caulk_zf_mbist.toml --early`` on the
placed database gave SIGNOFF PARTIAL with lock, sdc (23 of 23),
constrained (19 of 19) and exceptions (3 of 3) passing.

3 r64, four macro clock pins
============================

With ``*_BIST_CLK`` on the ``clk`` net each macro has four clock pins.
The clock tree stage of commit 1c1b89b stopped::

    [ERROR FLW-0050] bank 7: no leaf of its slice registers with room for the macro clock

It hangs a macro's pins on a parent of the nearest slice leaf with room
under the fanout limit of 8, or on a leaf with room for all of them. In
the released levels no parent had room and the two pins went on a leaf.
No leaf had room for four. A trial in a scratch folder put each port's
pair on the nearest leaf with room for two, and its tree took 1,987 leaf
trim buffers with a skew of 0.273 ns at slow and 0.180 ns at fast. Commit
5ed1c0e gives the four pins a buffer of their own at the leaves' depth,
fed through a second buffer from the net above the nearest full parent.
The low-power level's tree stage, run with that script on r57's placed
database, wrote a database equal to r57's byte for byte.

r64's tree then had the macros at 3.084 to 3.240 ns at slow, within the
registers' 3.010 to 3.270 ns, but it took 2,002 leaf trim buffers (384
in the low-power block) and 667 hold buffers, and its skew was 0.260 ns
at slow and 0.181 ns at fast, over 1.0's budget of 0.17 ns at fast
already at the tree. The stage's lines were::

    clock leaf drivers: 1361 of 1629 leaves given sg13g2_buf_4, 268 kept sg13g2_buf_8, latest leaf 3.170 ns
    clock leaf trim round 1: target 3.165 ns, 1640 leaves at 2.876 to 3.165 ns, 1496 leaves given 1636 buffers
    clock leaf trim: 2002 buffers

A copy of the stage that listed the leaves before the trim found one
leaf at 3.165 ns and one at 3.159 ns, both of the self-test gate's own
tree, and only 16 of 1,640 leaves later than 3.09 ns. Both drove read-out
and fail count registers of bank column 3 that placement had drawn to
x 2,100, at the east end of the centre zone, which reaches from 960 to
2,107 um. The gate stood at the centroid of its 405 centre registers,
at x 1,531, and the tree ran 620 um of wire from its last branch at
x 1,478 to those leaves. The late leaves also let the smaller leaf cell
slow other leaves up to 3.170 ns, so the trim's target rose with them.

4 r65, centre split
===================

Commit 733ff9b splits the centre in a west and an east half for the
self-test gate's clones alone (``CLOCK_GATE_CENTRE_SPLIT`` in
``flow/mbist.mk``). The gate kept 379 registers in the west half and a
clone took the 26 at the east end. The tree's figures against r64's are
given in the table below.

====================================  ====================  ====================
Figure at the tree                    r64                   r65
====================================  ====================  ====================
Latest leaf before the trim           3.170 ns              3.102 ns
Leaf trim target, buffers             3.165 ns, 2,002       3.099 ns, 855
Hold buffers                          667                   618
``clk`` skew, slow / fast             0.260 / 0.181 ns      0.216 / 0.163 ns
Latest ``clk`` arrival, slow / fast   3.270 / 1.518 ns      3.164 / 1.474 ns
Setup after the tree's repair         -0.13 ns (TNS -9.24)  -0.02 ns (TNS -0.31)
====================================  ====================  ====================

Global routing had no overflow, with Metal2 at 66.9% and Metal3 at 60.6%
of their resources::

    Total          1245279        493226           39.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4797813 um

The congestion map (runs/congestion_r65_mbist.png, from ``make
mbist-congestion-image``) was read in the regions below on the global
router's 7.2 um tiles, beside the low-power block's global route of its
release build r57, drawn by the same script.

=================================  ==================  ==================
Region                             r57 low-power,      r65, mean / p95
                                   mean / p95
=================================  ==================  ==================
South SRAM pin edge, 30 um         71.1% / 85.3%       73.1% / 91.2%
North SRAM pin edge, 30 um         71.3% / 83.3%       73.8% / 91.2%
North pin edge of column 1         77.4% / 86.7%       85.4% / 97.1%
South pin edge of column 1         79.0% / 91.2%       82.8% / 94.4%
Band of columns 0 and 1            81.5% / 94.4%       85.2% / 97.1%
Centre, west edge, 60 um           78.1% / 90.0%       72.0% / 88.2%
Centre, east edge, 60 um           66.4% / 76.7%       67.4% / 82.4%
Centre                             67.5% / 85.3%       69.0% / 88.2%
Band of columns 2 and 3            67.8% / 82.4%       69.9% / 86.7%
=================================  ==================  ==================

No tile overflowed. The pin edges of column 1 (banks 2 and 3), where
the layer table stands in front of the macros and the self-test's data
and address registers join the slices, rose most. The detailed route
started from -0.04 ns on global route estimates, above the gate of
-0.2 ns, and ended with no violation after 1,652 s.

5 r65, routing and the routed ECO stage
=======================================

The routed ECO stage balanced the five trunk taps on the extracted wires
with one buffer ahead of each east tap (0.92 of the skew budget at the
worse corner), and its design repair split five nets that passed the
fanout limit of 8 with the router's antenna diodes counted. Each of the
five buffers was a sg13g2_buf_1, timed on a wire load model in that
session, since its net had no extracted wire. Once routed and extracted,
the one on the centre's reset net drove 0.11 pF at 0.70 ns of slew::

     8    0.111    0.699    0.649    6.020 ^ fanout24399/X (sg13g2_buf_1)
     7    0.056    0.132    0.458    6.478 ^ place17952/X (sg13g2_buf_4)

and the path from ``test_mode`` through the reset bypass to the peak
search's counters missed the flow's bound on the test pins (one ``clk``
period, ``constraints/scan.sdc``) by 0.42 ns. That bound is the flow's
alone: sign-off's modes hold ``test_mode`` by case analysis, and the
reset's own recovery path through the same buffer kept +2.99 ns. Commit
aaae976 gives the buffers of that repair at least sg13g2_buf_4 in the
level that sets ``ECO_FANOUT_CELL`` (revision 1.2 alone), and r66 ran the
ECO stage and the final stage again on r65's route. The low-power
level's ECO stage, run with that script on r57's routed database, wrote
a database equal to r57's byte for byte.

6 r66, the routed block
=======================

The ECO stage took 2,231 s and the five buffers became sg13g2_buf_4::

    eco: fanout24399 sg13g2_buf_1 to sg13g2_buf_4
    eco: tap buffers 0 0 0 1 1, 0.92 of the skew budget at the worse corner

After the final extraction the flow's own report, with the test pins'
bound of ``constraints/scan.sdc`` in, gives -0.11 ns at slow, on
``scan_en`` to the scan enables of bank 0's slice registers at the far
west of the band, a path that sign-off's modes do not time (``scan_en``
is 0 in ``func`` and 1 in ``shift``). Every ``clk`` register path meets
with +0.38 ns or more. The block fills 69.9% of the core (1,521,795 um²),
against the ceiling of 70%. The own checks of ``make mbist-checks``
passed on the final database: the scan shift through all 16 chains
(86 flip-flops on ``cfg_clk``, 584 to 586 on ``clk``, 8,860 in all), the
four-state simulation of revision 1.2, the slice check (1,168 registers
on their sites, the site list reproduced), the clock check against 1.0's
budgets, the final targets, the pin check against views/1.1's LEF and the
count check on the RTL and the final netlist, with the self-test gate and
its five clones at zero edges in the workload.

The clock check's figures are given in the table below beside the
low-power block's (r51) and 1.0's budgets.

===========================  ====================  ====================  ==================
Figure                       r51 low-power         r66                   1.0's budget
===========================  ====================  ====================  ==================
``clk`` skew, slow           0.365 ns              0.381 ns              0.39 ns
``clk`` skew, typical        0.198 ns              0.214 ns              0.25 ns
``clk`` skew, fast           0.124 ns              0.148 ns              0.17 ns
Latest insertion, slow       3.245 ns              3.291 ns              3.85 ns
Mean insertion, slow         3.044 ns              3.094 ns
Port setup at slow           0.656 ns at           0.701 ns at           0.494 ns needed
                             ``trk_valid``         ``trk_valid``
===========================  ====================  ====================  ==================

7 Sign-off runs r66 and r67
===========================

Sign-off's full run on r66's build (``signoff run
signoff/caulk_zf_mbist.toml -j 7``) took 3,045 s and passed 30 checks,
gate-level simulation, mutants, power, IR drop, LVS and the DRC with the
kit's extra rules among them (the DRC alone 3,035 s, the extra rules
running on one core each). It failed the record check alone, as r67
below. r67 ran the release bars on the same build (``--release``), which
leave the extra rules out, in 950 s::

    PASS  gatesim      24 of 24 items passed, 782 s
    PASS  drc          3 of 3 items passed, 852 s
    PASS  mutants      2 of 2 items passed, 941 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for caulk_zf_mbist: run once with --record, and commit it
    SIGNOFF FAIL caulk_zf_mbist (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every check of the design passed. The record check asks for a recorded
run, which ``make signoff`` makes for every level from a clean checkout,
and which was not run in this session. It stands in signoff/pending
until then. The figures of r67 against the low-power block's release
run r59 are given in the table below.

====================================  ====================  ====================
Figure                                1.4 (r59)             1.2 (r67)
====================================  ====================  ====================
Synthesized cells                     45,317                49,592
Logic cells, placed cells             42,440, 55,506        46,484, 61,268
Flip-flops                            7,823                 8,860
Cell area                             943,376 um²           1,061,631 um²
Utilization after routing             64.4%                 69.9%
Power at typical (slow, fast)         35.46 mW (29.10,      36.49 mW (29.95,
                                      43.60)                44.83)
Setup at slow, func / shift           +0.341 / +2.526 ns    +0.380 / +3.530 ns
Setup at typical, fast (func)         +2.042, +2.796 ns     +2.083, +2.837 ns
Hold at slow, typical, fast (func)    +0.185, +0.117,       +0.169, +0.103,
                                      +0.054 ns             +0.054 ns
``clk`` skew, slow / typ / fast       0.365 / 0.198 /       0.381 / 0.214 /
(clock check)                         0.124 ns              0.148 ns
Clock-pin slew at typical             114 ps                112 ps
Wire length                           3,373,899 um          3,675,345 um
Static IR drop, VDD / VSS             0.076% / 0.076%       0.076% / 0.076%
DRC, LVS, antennas                    clean                 clean
Stage times, floorplan to GDS         4,960 s (r57)         4,970 s (r65, with
                                                            r66's ECO stage)
====================================  ====================  ====================

8 Not run
=========

The six-level ``make signoff`` and the release runs of all six levels
were not run, so no release build of revision 1.2 exists, and the time
and peak memory of the six-level run are estimates (README). The
power of a running self-test was not simulated. The released levels'
builds were not made again in full: the scripts that they share with the
new level were compared stage by stage on r57's databases instead
(sections 3 and 5).

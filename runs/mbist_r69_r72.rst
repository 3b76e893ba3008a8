.. ============================================================================
.. mbist_r69_r72.rst : runs r69 to r72, revision 1.2 laid out again
.. ============================================================================

==========================================================
r69 to r72 Revision 1.2 mended, routed and signed off
==========================================================

1 Runs
======

r69 built the mended revision 1.2 (commit 2f0af1b) from synthesis to GDS
with ``make mbist-final mbist-views mbist-power-shift`` in the
development build folder. Its stages up to placement came out equal to
those of a first run of the same sources, which was stopped at global
route and whose databases the content stamps kept. The own clock check
failed on it. r70 ran the routed ECO stage again on r69's route with the
branch trim of commit 00c12e8, then the final stage, the views, the scan
shift estimate, sign-off's full run (``signoff run
signoff/caulk_zf_mbist.toml -j 7``), the own checks (``make
mbist-checks``) and the power corners. r71 is sign-off's run with the
release bars (``--release``) on r70's build. Every stage ran with 7
threads, partly beside CI and beside r72. r72 is ``make signoff`` of all
six levels in a fresh clone of commit 00c12e8 (section 6).

2 r69, the mended RTL routed
============================

Synthesis gave 49,583 cells, 9 fewer than r63. Placement, the tree and
routing ran as for r66, and the routed block met the flow's targets
(69.9% of the core after routing, 8,860 scan flip-flops in 16 chains).
The own clock check failed at slow and fast::

    clock_check clk     slow func  sinks  8790 insertion 3.089 3.270 3.540 skew 0.451 limit skew 0.390 insertion 3.850 MISS
    clock_check clk     typ  func  sinks  8790 insertion 1.963 2.061 2.206 skew 0.243 limit skew 0.250 insertion 2.400 ok
    clock_check clk     fast func  sinks  8790 insertion 1.316 1.389 1.488 skew 0.172 limit skew 0.170 insertion 1.650 MISS

``make mbist-clock-diagnosis`` and a dump of every sink's arrival with
its leaf driver gave the cause. At slow the five leaves of slot 1 hit 0's
gate reached 3.500 to 3.540 ns, against 3.489 ns for the next sink, behind
four trim buffers that the tree had put ahead of the gate on placement
estimates. Bank 3's macro clock pins, behind two leaf trim buffers, were
the latest sinks at fast (1.488 ns), 2 ps over the budget from the
earliest. One leaf of the self-test gate's column 1 clone was the
earliest at slow (3.089 ns), 0.03 ns before the rest. A window of the
budget held every sink but 29 at slow and 2 at fast, so the misses lay
in single branches and not in the taps, which the ECO stage had already
balanced.

3 r70, branch trim
==================

The routed ECO stage now trims single branches after the tap balance,
for a level that sets ``ECO_BRANCH_TRIM`` (revision 1.2 alone,
specification 14.13). On r69's routed wires it printed::

    eco: trim window slow 3.108 to 3.478 ns, 39 sinks outside
    eco: trim window fast 1.311 to 1.471 ns, 2 sinks outside
    eco: trim clkbuf_3_1_0_slot_ctx/g_slot[1].g_hit[0].hit_clk late, clk_delay_522 removed, 0.152 / 0.057 ns earlier
    eco: trim clkbuf_3_3_0_slot_ctx/g_slot[1].g_hit[2].hit_clk late, clk_delay_524 removed, 0.118 / 0.049 ns earlier
    eco: trim clkbuf_4_14__f_mbist_clk_column_1 early, clk_trim_delay_1 added
    eco: trim clk_macro_bank_3 late, clk_leaf_delay_828 removed, 0.111 / 0.046 ns earlier
    eco: branch trim, 3 trim buffers removed, 1 added

The clock check of the rebuilt block is given in the table below.

==========================  ==========  ==========  ==========
``clk`` skew (ns)           Slow        Typical     Fast
==========================  ==========  ==========  ==========
r66, before the mends       0.381       0.214       0.148
r69                         0.451       0.243       0.172
r70                         0.366       0.213       0.147
Budget (1.0's)              0.39        0.25        0.17
==========================  ==========  ==========  ==========

The stage times from floorplan to GDS were 5,140 s, the detailed route
2,191 s and the ECO stage 1,878 s, each beside other runs.

4 r70, sign-off and own checks
==============================

Sign-off's full run took about 58 minutes beside r72 and gave::

    PASS  drc          3 of 3 items passed, 3225 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN caulk_zf_mbist (not signed off): 30 passed; open: record; not applicable: frozen, levels, faults

Every check of the design passed, the DRC with the kit's extra rules,
LVS, gate-level simulation (24 of 24 items), the crossing check with the
narrowed ``reset`` entry, power, IR drop and the rebuilt views among
them. The record check stays open as in r66, since no recorded run of
the level exists on the development build. The own checks all passed
(``checks: all passed``): the scan shift simulation, the four-state
simulation, the slice check, the clock check, the final targets, the pin
check, the count check on the RTL and the final netlist and the reset
capture check (``cfg_ack`` the one capture point). The power corners gave
30.42 mW at slow and 45.52 mW at fast.

The figures of r70 against r66 and the low-power block are given in the
table below.

====================================  ====================  ====================  ====================
Figure                                1.4 (r59)             1.2 (r66)             1.2 (r70)
====================================  ====================  ====================  ====================
Synthesized cells                     45,317                49,592                49,583
Logic cells, placed cells             42,440, 55,506        46,484, 61,268        46,504, 61,469
Flip-flops                            7,823                 8,860                 8,860
Utilization after routing             64.4%                 69.9%                 69.9%
Power at typical (slow, fast)         35.46 mW (29.10,      36.49 mW (29.95,      37.07 mW (30.42,
                                      43.60)                44.83)                45.52)
Setup at slow, func / shift           +0.341 / +2.526 ns    +0.380 / +3.530 ns    +0.639 / +3.757 ns
Hold at fast                          +0.054 ns             +0.054 ns             +0.034 ns
``clk`` mean insertion, slow          3.044 ns              3.094 ns              3.271 ns
Clock-pin slew (sign-off)             114 ps                112 ps                119 ps
Wire length                           3,373,899 um          3,675,345 um          3,679,392 um
Static IR drop, VDD / VSS             0.076% / 0.076%       0.076% / 0.076%       0.069% / 0.079%
Mutants caught                        26 / 30, 17 / 20      28 / 30, 17 / 20      28 / 30, 18 / 20
====================================  ====================  ====================  ====================

The flow's own final report, which also times the test pins' bound of
``constraints/scan.sdc`` that missed by 0.11 ns in r66, gives +0.25 ns
at slow. The hold slack fell to 0.034 ns, below the ECO stage's own margin of
0.04 ns but above zero, which is sign-off's bar. The mean ``clk``
arrival came 0.18 ns later than r66's, with the tap balance's two
buffers ahead of the east taps, and the integration notes (section 13.3)
give the new figures.

5 r71, release bars
===================

r71 ran the release bars on r70's build (``--release -j 7``), which
leave the kit's extra DRC rules out, in about 17 minutes beside r72::

    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  drc          3 of 3 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 917 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for caulk_zf_mbist: run once with --record, and commit it
    SIGNOFF FAIL caulk_zf_mbist (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Its figures equal r70's (setup +0.639 ns, hold +0.034 ns, 37.07 mW,
skew 0.366 ns). As in r67, only the record check fails, which the
release bars do not let a pending row cover, and which needs the
recorded run of ``make signoff``.

6 r72, make signoff of six levels
=================================

r72 is ``make signoff`` in a fresh clone of commit 00c12e8, whose
signoff/pending is empty, with an empty build folder and the project's
lock folder beside the clone, started with the memory read once a
minute and each level's release run to start once its recorded run has
printed its verdict, as the release build of 1.5. Commit 00c12e8 carries every source,
script, setting and configuration of this record; the commits after it
change documents, records and the pending list only.

r72 was stopped by hand after 169 minutes, before the end of the
session, which would have ended it in any case, since the six-level run
needs about 4 h 20 min. It had reached GDS at five levels, after 115
minutes at 1.0, 145 at the low-power block and the grade, 155 at the
compact and 157 at 1.1, beside r70 and r71 for its first 74 minutes.
Revision 1.2 had ended its detailed route and was in the ECO stage. The
recorded sign-off run of 1.0 had passed 19 checks with none failed,
``rebuilt`` among them (its LEF and five Liberty views equal to those of
views/ byte for byte at commit 00c12e8, with the changed comment of the
register port constraints and the branch trim's code in the ECO stage
that 1.0 also runs), and was in its DRC. No other sign-off run had
started, and no log showed a failure. The machine's used memory, read
169 times, was at most 37 GB of 48 GB. r72 is therefore not a release
build, and the release of 1.5 needs a ``make signoff`` of its own.

7 Not run
=========

- The power of a running self-test was not simulated.
- The branch trim's estimates use the routed wires before the ECO
  stage's new route, as the tap balance does; the final clock check is
  the judge.
- The clock power's rise of 0.58 mW between r66 and r70 was not split
  by branch.

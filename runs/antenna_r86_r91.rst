.. ============================================================================
.. antenna_r86_r91.rst : runs r86 to r91, the levels after the antenna diodes
.. ============================================================================

==============================================================
r86 to r91 Clock skew of the low-power level, checks at every level
==============================================================

1 Runs
======

All runs are development builds in the project's build folder, not
``make signoff`` from a clean checkout. Threads as each level's release
build: 7 for the low-power level, the grade and revision 1.2, 4 for the
sign-off run of 1.1.

- r86: the routed ECO stage and the final stage of the low-power level
  run by hand on r85's routed block (``5_2_route.odb``), in a scratch
  folder, with ``ECO_BRANCH_TRIM = 1`` and the stage's trim window of
  0.37 ns at slow and 0.16 ns at fast; then the own clock check.
- r87: the same with ``ECO_TRIM_BUDGET = 0.33 0.14``.
- r88: ``make lp-final lp-views lp-power-shift`` at commit 1d8c277, which
  reran the routed ECO stage of r85's block with the settings of r87; the
  recorded sign-off run (``--record -j 7``), ``make lp-checks`` and the
  power corners.
- r89: the 150 MHz grade built from synthesis (``make g150-final``) with
  the flow of commit 1d8c277 (the build started on a working copy before
  that commit, whose only change to a file that the grade's stages read,
  ``flow/eco.tcl``, was in place before the grade's ECO stage began); its
  antenna check, views, recorded sign-off run, own checks and power
  corners.
- r90: revision 1.2 built from synthesis (``make mbist-final``) with the
  same flow; its views, antenna check, recorded sign-off run and own
  checks.
- r91: the recorded sign-off run of 1.1 (``--record -j 4``) on the ECO
  of r85's 1.0 block, built in r85, and its own checks.

2 Low-power clock skew
======================

On r85's block the latest sinks were the layer table's gated word
registers and the earliest the word select and the peak search's column
registers. Each layer table word gate stands in column 0 (x of about 550
um) and its 16 or 32 registers spread from x = 100 to 1,000 um. Their
leaves were early on the placement estimates of the tree stage and took
leaf trim buffers (``clk_leaf_delay_*``); on the routed wires they were up
to 0.35 ns later than at the tree stage. The figures of the own clock
check (``make lp-clock-check``), ns:

==========  ======================  ======================  ======================
Run         Slow                    Typical                 Fast
==========  ======================  ======================  ======================
Budget      0.39                    0.25                    0.17
r85         0.452 (2.844 to 3.296)  0.288                   0.191 (1.213 to 1.404)
r86         0.416 (2.875 to 3.291)  0.273                   0.181 (1.219 to 1.400)
r87, r88    0.381 (2.882 to 3.263)  0.235                   0.162 (1.222 to 1.384)
==========  ======================  ======================  ======================

In r86 the stage's trim removed 11 trim buffers and added 5, and the tap
balance put one buffer ahead of the taps of columns 0, 2 and 3; the
trim window held all but 48 sinks at slow and 15 at fast on r85's wires.
The full reroute of the stage moved other word leaves out again
(``g_word[42]`` and ``g_word[48]`` at 3.29 ns). In r87 the window was
narrowed to 0.33 / 0.14 ns: 172 and 88 sinks lay outside it, the trim
removed 19 trim buffers and added 28, and after the reroute the skew was
inside the budgets. The flow's final report of r87 gave setup +0.30 ns
and hold +0.02 ns. r88's routed ECO stage made the same decisions, and
its DEF and netlist are equal to r87's byte for byte.

The diodes of r88 are those of r85: 1,553, all joined to SRAM nets, the
farthest 82.3 um from its pin.

3 Antenna check at the levels without diodes
============================================

r89: the grade's final GDS passed ``make g150-antenna-check`` in 21.4
minutes with no gate over 220 and eight gate polygons (four transistor
pairs) from 205.4 to 211.2 on Metal4, so the grade needs no diodes. Its
design area (1,416,460 um2) and views equal those of its release (r32,
r73).

r90: revision 1.2's views equal ``views/mbist`` byte for byte (sign-off's
``rebuilt`` check). Its final GDS passed ``make mbist-antenna-check`` in
25.6 minutes with no gate over 220 and eight gate polygons from 200.2 to
200.4 on Metal4, so it needs no diodes either.

r88: the low-power GDS passed the antenna check in 21.7 minutes with no
gate over 200.

4 Sign-off runs
===============

=====  ==================  =============================================================  ==========  ==========  ========
Run    Level               Verdict                                                        Setup (ns)  Hold (ns)   Power
=====  ==================  =============================================================  ==========  ==========  ========
r88    ``caulk_zf_lp``     SIGNOFF PASS, 30 passed; N/A: frozen, levels, faults, record   +0.362      +0.020      35.82 mW
r89    ``caulk_zf_150``    SIGNOFF PASS, 30 passed; N/A: frozen, levels, faults, record   +0.428      +0.063      55.51 mW
=====  ==================  =============================================================  ==========  ==========  ========

r88: utilization 65.06%, static IR drop 0.093%, no DRC violation; the
run renewed the level's rows of runs/signoff.csv (setup +0.398 ns, hold
+0.021 ns and 35.80 mW in r85). Its shift-mode setup slack is +2.512 ns.
``make lp-checks`` passed every own check (scan shift, four-state,
slice, clock, final targets, pins, gated edge counts and the antenna
check), and the power corners gave 29.38 mW at slow and 44.05 mW at
fast.

r89: the run wrote the same figures as the release's rows. Own checks:
scan shift, four-state, slice, clock, final targets and pins passed, and
the power corners gave 45.34 mW at slow and 68.17 mW at fast.

The first start of r91 failed sign-off's ``frozen`` check: the
configuration of 1.1 listed, among the cells that the ECO removes, four
repair buffers of the 1.0 block as released (``cfg_regs.place15199``,
``wire20392``, ``wire20393``, ``wire21318``), whose places on r85's block
carry other names (``cfg_regs.place15173``, ``wire18920``, ``wire19017``,
``wire20468``; the ECO's own log lists these as removed). The list now
names those of r85's block, and the second start passed ``frozen``.

Peak memory of the sign-off runs, read every 30 s as the resident size
of each run's process tree: 13.6 GB (r89) and 14.2 GB (r88), both in the
DRC step with the kit's extra rules, with up to 31 GB used on the
machine while both ran beside revision 1.2's ECO stage.

5 Sign-off of 1.1 and revision 1.2
==================================

r91 (second start): SIGNOFF PASS caulk_zf_eco, 31 passed, N/A: levels,
faults, record. 1.1's own checks on hard links of its final files (scan
shift, four-state, slice, clock, final targets) passed; its antenna
check passed in r85 on the same GDS.

r90: the recorded run passed 30 checks and failed only ``record``: the
row ``caulk_zf_mbist:record`` of signoff/pending, kept for the missing
recorded run, had nothing failing under it once this run wrote the
level's figures (setup +0.639 ns, hold +0.034 ns, 37.07 mW, those of
r70). The row is removed. Own checks: scan shift, four-state, slice,
clock, final targets, pins and reset capture passed. The gated edge
count check was started by hand as ``make mbist-count-check`` without
``SIM_ODB``, so it read the placed database, which lacks the seven clone
gates that the tree stage adds, and failed on them; it was not run again
on the final database and stays open.

.. ============================================================================
.. signoff_r92.rst : runs r92 to r94, the six-level make signoff at f1289d3
.. ============================================================================

==========================================
r92 Six-level make signoff at f1289d3
==========================================

1 Runs
======

- r92: ``make signoff`` in a fresh clone of commit f1289d3 (signoff/pending
  empty), with an empty build folder and the project's lock folder beside
  the clone, started at 10:01, with the memory read once a minute and each
  level's release run to start once its recorded run had printed SIGNOFF
  PASS. It is the first run of the target in its present form: two
  sign-off slots (``flow/signoff_slot.sh``) and the antenna check among
  every level's own checks.
- r93 and r94: ``signoff run signoff/NAME.toml --release -j 4 --out
  build/release_NAME`` of 1.0 (r93, from 14:51) and of the grade (r94,
  from 15:05) on r92's build, each started once its level's recorded run
  had printed SIGNOFF PASS, beside r92.

r92 was stopped by the end of the working session, before its end
(section 5). It is therefore not the release build that issue 42 asks
for; what it showed is given below.

2 Build
=======

The flows reached GDS at these times, with the five routing lanes at once
on 15 cores (load average up to 35), and the two longest stages of each:

===========================  ========  ================  ================
Level                        GDS at    detailed route    routed ECO stage
===========================  ========  ================  ================
``caulk_zf`` (1.0)           173 min   73 min            71 min
``caulk_zf_150``             204 min   87 min            89 min
``caulk_zf_lp``              205 min   85 min            88 min
``caulk_zf_compact``         215 min   93 min            93 min
``caulk_zf_eco`` (1.1)       251 min   39 min (ECO route)  19 min (ECO repair)
``caulk_zf_mbist`` (1.2)     280 min   152 min           91 min
===========================  ========  ================  ================

In the development builds of runs r85 to r90, with fewer lanes at once,
the same stages took 46 to 94 minutes (detailed route) and 53 to 79
minutes (routed ECO stage).

The LEF and the five Liberty views of 1.0, 1.1, the grade, the compact
and the low-power level (30 files) are equal byte for byte to those
committed under views/. Their routed DEF, routed netlist and both SDC
files are equal byte for byte to those of the development builds that
runs r85 (1.0, compact), r88 (low-power), r89 (grade) and r91 (1.1)
judged, so those runs judged the layouts that a clean checkout builds.
Revision 1.2's LEF and Liberty views are equal to those under
views/mbist byte for byte, and its DEF, netlist and SDC files to those of
the development build of r90. All six levels therefore build from a clean
checkout as committed.

3 Sign-off runs and own checks
==============================

Each recorded run (``--record``) printed, in the lane logs of the
target::

    SIGNOFF PASS caulk_zf: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS caulk_zf_150: 30 passed; not applicable: frozen, levels, faults, record

with the lock check passing against the project's lock folder. 1.0's run
took 6,381 s and the grade's 5,470 s, most of it DRC. The figures that
both runs wrote to runs/signoff.csv equal the committed rows (``git
status`` of the clone showed no change), so they are those of the
development builds r85 (1.0) and r89 (grade):

====================  ==================  ==================
Figure                ``caulk_zf``        ``caulk_zf_150``
====================  ==================  ==================
Setup / hold slack    +0.747 / +0.046 ns  +0.428 / +0.063 ns
Power, typical        49.44 mW            55.51 mW
Utilization           64.6%               65.0%
Cell area             947,514 um2         956,296 um2
====================  ==================  ==================

1.0's own checks, in the order of the target: the scan shift simulation
(``scan: PASS``), the four-state simulation (``xcheck: PASS``), the slice
check (872 registers, site list reproduced), the clock check
(``clock_checks: PASS``; ``clk`` skew 0.374 / 0.229 / 0.139 ns at slow,
typical and fast) and the final targets (``check_targets: every target
met``) passed, and so did the antenna check on the final GDS::

    strict-antenna: build/pnr/6_final.gds: deck ran in 26.3 min; 0 gates over 220 in cumulative metal, 0 items of other rules, 0 gates between 200 and 220
    strict-antenna: PASS: build/pnr/6_final.gds
    checks: all passed

The grade's own checks (scan shift simulation, four-state simulation,
slice check, clock check, final targets, pin check against views/1.1's
LEF and the antenna check) passed (``checks: all passed``); its antenna
check found no gate over 220 and the eight gates between 200 and 220 on
Metal4 that r89 found (205.4 to 211.2). 1.0's power corners gave
40.40 mW at slow and 60.76 mW at fast, and the grade's 45.34 mW at slow;
the grade's fast corner had not ended.

4 Release runs
==============

=====  ====================  ====================================================  ==========
Run    Level                 Verdict                                               Time
=====  ====================  ====================================================  ==========
r93    ``caulk_zf``          SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  29 min
r94    ``caulk_zf_150``      SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  31 min
=====  ====================  ====================================================  ==========

The record check of r93 and r94 passed on all 17 figures. A release run leaves
out the kit's extra DRC decks at this size (its note: "the kit's extra
rules were not run: this is a release of over 10,000 cells"), so its DRC
step took 18 minutes against the recorded run's hour and a half; the
recorded runs ran those decks and passed them.

5 Time and memory
=================

The sign-off runs start once a level's views are written and take one
of the two slots. 1.0's recorded run took a slot at 183 minutes and the
grade's at 212; the compact's took the first free slot at 295 minutes.
1.0's run took 106 minutes (6,381 s), most of it DRC. Within the DRC
step the first of the kit's extra decks (``extra0``) runs on one thread
for about 82 minutes (r88 and r92) with about 2.5 GB, after the other
decks have ended, so a slot is held for over an hour while the machine
is mostly idle: the load average fell to 3.4 at 283 minutes, with both
slots taken.

Revision 1.2's views were written at 286 minutes. The compact's
recorded run took a slot at 295 minutes and revision 1.2's at 304; the
low-power level's and 1.1's would have followed at about 400 and 410
minutes. With about 100 minutes a recorded run, the own checks (the
antenna check alone 26 minutes) and the power corners after the last,
the target would have ended about 9 hours after its start, and the last
release run (29 minutes) after that; a working session of this machine
is shorter.
The machine's used memory, read once a minute, was at most 38.9 GB of
48 GB, at 316 minutes, with four sign-off runs at once (the recorded
runs of the compact and revision 1.2, r93 and r94), and 38.1 GB at 226
minutes, with two recorded runs in their DRC steps, 1.1's
ECO route and revision 1.2's routed ECO stage at once; no run was ended
by the kernel.

6 What was not checked
======================

- The recorded runs of the compact and revision 1.2 (started at 295 and
  304 minutes, not ended), those of the low-power level and 1.1 (not
  started), their own checks (revision 1.2's count check on the final
  database among them), power corners and release runs, and the grade's
  fast power corner.
- No test patterns were generated and no fault simulation was run, as
  for the earlier releases.

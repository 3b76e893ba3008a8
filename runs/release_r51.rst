.. ============================================================================
.. release_r51.rst : runs r51 to r56, release 1.4 from a clean checkout
.. ============================================================================

==========================================
r51 to r56 Release 1.4
==========================================

1 Runs
======

- r51: ``make signoff`` in a fresh clone of commit 1f432e2 with an empty
  build folder, started at 16:53. It built all five levels to GDS and
  their views, and its five sign-off runs had passed every check that
  had ended (19 to 28 of each level's) when the shell that had started
  it was restarted at 19:31, 158 minutes after its start, which ended
  the run. The build folder was kept. The steps that the target's lanes
  run after the views (each level's ``signoff run ... --record``, its own
  checks and its power corners, and the 1.1 views again, which ``make
  eco-views`` always rewrites) were then run on that build with the
  Makefile's commands, in the same lanes, cores and thread counts, by a
  script outside the repository. That second part ended after 63
  minutes. Its own checks and power corners passed at every level, and
  the sign-off runs of 1.0 and the compact passed, but the kernel's
  out-of-memory killer ended the sign-off runs of 1.1, the grade and the
  low-power block, with five sign-off runs and their DRC and power tools
  in 48 GB. The low-power block's ``--record`` run was then run again on
  its own (44 minutes, 2,632 s of them DRC). r51 is therefore not one uninterrupted
  ``make signoff``: its build is, and its sign-off runs, own checks and
  power corners are later runs of the same commands on that build.
- r52 to r56: ``signoff run signoff/NAME.toml --release`` of each level
  on r51's build, each with a folder of its own (``--out``), so that
  r51's reports stayed in place.

The clone stayed at commit 1f432e2 for the whole run. The 1.0 flow
reached GDS after 87 minutes and the ECO of 1.1 after 116, the low-power
block after 103, the grade after 104 and the compact after 110, with the
four routing lanes running at once on 29 threads of 15 cores (load
average about 34), where r41, with one lane fewer, had reached GDS
after 44 to 67 minutes.

2 The released levels
=====================

The builds of the released levels were compared in two ways. The DEF
written from the clock tree database (4_cts.odb) of 1.0, the grade and
the compact equals byte for byte the DEF of the same stage of a build of
commit 673ccc8, the record of release 1.3, whose scripts are those of
r41. The databases themselves differ, because OpenDB keeps the source
file paths of the RTL, and the two clones stood in different folders.
The LEF and the five Liberty views of 1.0, 1.1, the grade and the
compact of r51 are equal byte for byte to those committed in release
1.3, which sign-off's ``rebuilt`` check of each level also found. The
scripts that r51 changed for the low-power level (the clock tree and
routed ECO stages, the slice stage and the Makefile) therefore leave the
released builds as they were.

3 r51, sign-off and own checks
==============================

The own checks and power corners of the five levels, from the second
part's lane logs, are below (power at slow and fast in mW)::

    == caulk_zf          checks: all passed          40.254 / 60.523
    == caulk_zf_eco      eco checks: all passed      40.282 / 60.563
    == caulk_zf_150      checks: all passed          45.341 / 68.172
    == caulk_zf_compact  checks: all passed          40.408 / 60.806
    == caulk_zf_lp       checks: all passed          29.095 / 43.596

The released levels' power at slow and fast equals r41's. The
low-power block's own checks passed: the scan shift simulation through
all 16 chains (7,823 flip-flops), the four-state simulation with the 1.1
expectations, the slice check (all 952 registers 0 um from their sites,
the site list equal to tests/slices/lp_slice_sites.txt), the clock check
against 1.0's budgets, the final targets at 53.1% and 64.4%, the pin
check against views/1.1's LEF and the count check on the RTL and the
final netlist. Its clock check lines of ``clk`` in mode ``func`` are
below::

    clock_check clk slow func sinks 7753 insertion 2.880 3.044 3.245 skew 0.365 limit skew 0.390 insertion 3.850 ok
    clock_check clk typ  func sinks 7753 insertion 1.829 1.920 2.027 skew 0.198 limit skew 0.250 insertion 2.400 ok
    clock_check clk fast func sinks 7753 insertion 1.227 1.293 1.351 skew 0.124 limit skew 0.170 insertion 1.650 ok

The sign-off runs with ``--record`` gave SIGNOFF PASS at 1.0 and at the
compact (29 passed; not applicable: lock, frozen, levels, faults,
record), with lock not applicable because the clone had no lock folder
beside it. The low-power block's ``--record`` run, run again on its own
once the project's lock folder stood beside the clone, gave::

    SIGNOFF PASS caulk_zf_lp: 30 passed; not applicable: frozen, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

It added the level's 15 figures to runs/signoff.csv and left the rows of
the other levels as they were. The recorded runs of 1.1 and the grade
were not run again, for want of time; their release runs r55 and r56
ran every check of the level.

The low-power block's LEF, Liberty views, routed netlist and SDC files
of r51 are equal byte for byte to those of r50, from which its views were
committed, and its final DEF and netlist too.

4 r52 to r56, release runs
==========================

The release runs were run once the lock folder of the project stood
beside the clone, so that the lock check compared it. Their verdicts
are below.

=====  ====================  ====================================================  ==========
Run    Level                 Verdict                                               Time
=====  ====================  ====================================================  ==========
r52    ``caulk_zf_compact``  SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  19.4 min
r53    ``caulk_zf``          SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  19.4 min
r54    ``caulk_zf_lp``       SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  12.8 min
r55    ``caulk_zf_eco``      SIGNOFF PASS, 32 passed; n/a: levels, faults          26.0 min
r56    ``caulk_zf_150``      SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  25.1 min
=====  ====================  ====================================================  ==========

A first try of r54, started beside the low-power block's ``--record`` run,
ended with ``SIGNOFF FAIL``: every check passed but ``record``, because
runs/signoff.csv had no row of the level yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for caulk_zf_lp: run once with --record, and commit it

r54 was run again once the ``--record`` run had written the rows.

5 1.1 against the low-power block
=================================

The figures of revision 1.1 (r41, whose build r51's equals) and of the
low-power block (r51, equal to r50) are given in the table below, from
sign-off, the own checks and the flow's logs.

=======================================  ====================  ====================
Figure                                   1.1, 1.0 outline      Low-power
=======================================  ====================  ====================
Power, func, slow / typ / fast (mW)      40.28 / 49.28 /       29.10 / 35.46 /
                                         60.56                 43.60
Macros, sequential, clock,               12.86, 18.56,         7.62, 13.72,
combinational (mW, typical)              15.04, 2.83           11.25, 2.87
Port A writes, port B reads (workload)   44,183, 42,135        23,901, 42,135
Setup, func, slow / typ / fast (ns)      +0.497 / +2.217 /     +0.341 / +2.042 /
                                         +2.900                +2.796
Hold, func, slow / typ / fast (ns)       +0.226 / +0.127 /     +0.185 / +0.117 /
                                         +0.061                +0.054
Setup, shift, slow / typ / fast (ns)     +2.443 / +4.294 /     +2.526 / +4.384 /
                                         +5.355                +5.447
Hold, shift, slow / typ / fast (ns)      +0.227 / +0.127 /     +0.185 / +0.117 /
                                         +0.061                +0.054
Synthesized, logic, placed cells         44,480, 41,631,       45,317, 42,440,
                                         54,007                55,506
Cell area after routing (um2)            936,327               943,376
Starting, placed, final utilization      52.7%, 61.1%, 64.1%   53.1%, 62%, 64.4%
Clock buffers, of them sg13g2_buf_8      2,504, 1,988          2,929, 833
Clock gates                              111                   118
Balance and trim buffers                 380, 104              471, 384
``clk`` mean insertion, slow / typ /     2.83 / 1.79 / 1.21    3.044 / 1.920 / 1.293
fast (ns)
``clk`` latest insertion (ns)            3.00 / 1.90 / 1.27    3.245 / 2.027 / 1.351
``clk`` skew, slow / typ / fast (ns)     0.333 / 0.201 /       0.365 / 0.198 /
                                         0.135                 0.124
Wire length after routing (um)           3,246,495             3,373,898
Static IR drop                           0.090% / 0.092%       0.076% / 0.076%
DRC, LVS, antenna                        clean                 clean
Flow stages, floorplan to GDS            43 min for 1.0 and    69 min (r50, 7
                                         18 min for the ECO    threads, shared
                                         (8 threads)           cores)
=======================================  ====================  ====================

The low-power block takes 13.82 mW (28.0%) less at typical with 4.8%
more wire and more clock buffers, because the buffers that it adds are
small (sg13g2_buf_4 leaves and sg13g2_buf_2 trims) and the trees below
the new gates stop with them. Its insertion is later and its skew at
slow higher than 1.1's, both within 1.0's budgets.

6 What was not checked
======================

- r51's sign-off, own checks and power corners ran as a second run on
  its build, not inside the one ``make signoff`` (section 1), and the
  recorded sign-off runs of 1.1 and the grade ended early and were not
  run again.
- ``make signoff`` with the lock on the derivative lanes' sign-off runs
  (commit 1b6ce63) had not been run when this record was written; run
  r57 later ran it through (runs/release_r57.rst).
- No test patterns were generated and no fault simulation was run for
  the low-power block's scan chains, as for the earlier releases.
- The macro power by access count rests on the macro's typical Liberty
  and the RTL's counts; it was not measured in a gate-level power run.
- 1.0's macro accesses were not counted (integration notes section
  12.1).

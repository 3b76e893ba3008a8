.. ============================================================================
.. release_r13.rst : runs r13 and r14, release 1.0 from a clean checkout
.. ============================================================================

==========================================
r13 and r14 Release 1.0
==========================================

1 Runs
======

- r13: ``make signoff`` in a fresh clone of commit 4395ba6 with an empty
  build folder, on 8 threads pinned to cores 0 to 7. The clone stayed at
  that commit for the whole run. The build took 34 minutes to GDS, the
  views and the scan shift power estimate 3 minutes, the sign-off run 29
  minutes (DRC alone 28 minutes, beside the rest) and the own checks 3
  minutes.
- r14: ``signoff run signoff/caulk_zf.toml --release -j 8`` on r13's build,
  in the same clone, right after r13.

In that clone the lock check found the locked limits and compared them,
which a clone elsewhere cannot (r09, r10 and r12 give it as not
applicable).

r13's build equals r12's: its DEF and its LEF and Liberty views are byte
for byte those of r12, and ``make signoff`` wrote runs/signoff.csv with
no change. The figures of r12 (runs/signoff_r12.rst) are therefore r13's.

2 r13, make signoff
===================

The tool's lines are below.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  crossings    6 of 6 items passed, 50 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   19 of 19 items passed, 81 s
    PASS  corners      12 of 12 items passed, 82 s
    PASS  slack        39 of 39 items passed, 83 s
    PASS  macros       7 of 7 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  constrained  19 of 19 items passed, 144 s
    PASS  clocks       16 of 16 items passed, 144 s
    PASS  sdc          23 of 23 items passed, 145 s
    PASS  exceptions   3 of 3 items passed, 145 s
    PASS  routing      6 of 6 items passed, 215 s
    PASS  gatesim      24 of 24 items passed, 230 s
    PASS  power        4 of 4 items passed, 248 s
    PASS  ir           2 of 2 items passed, 296 s
    PASS  rtl          6 of 6 items passed, 330 s
    PASS  lvs          10 of 10 items passed, 340 s
    PASS  mutants      2 of 2 items passed, 354 s
    PASS  drc          3 of 3 items passed, 1708 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_track_interval_cycles=136 bench_idle_latency_cycles=220
    synth_cells=44446 die_area_um2=2.2632e+06 core_area_um2=2.1781e+06
    cell_area_um2=9.351e+05 wire_length_um=3.2267e+06 power_mw=49.25
    period_ns=7.3 setup_slack_ns=0.49675 hold_slack_ns=0.062326
    timed_endpoints=47085 exceptions=10 excepted_endpoints=15514
    max_delays_ns=7.3
    SIGNOFF PASS caulk_zf: 30 passed; not applicable: frozen, levels, faults, record

The own checks that followed all passed (``checks: all passed``), among
them the clock check with the same lines as r12 (runs/clock_tree.rst
section 7) and the final targets (``check_targets: every target met``).

3 r14, release run
==================

The tool's lines are below.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  bench        16 of 16 items passed, 15 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  crossings    6 of 6 items passed, 45 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  corners      12 of 12 items passed, 80 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        39 of 39 items passed, 80 s
    PASS  macros       7 of 7 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  clocks       16 of 16 items passed, 144 s
    PASS  exceptions   3 of 3 items passed, 144 s
    PASS  constrained  19 of 19 items passed, 144 s
    PASS  sdc          23 of 23 items passed, 144 s
    PASS  routing      6 of 6 items passed, 227 s
    PASS  gatesim      24 of 24 items passed, 247 s
    PASS  power        4 of 4 items passed, 260 s
    PASS  ir           2 of 2 items passed, 313 s
    PASS  drc          3 of 3 items passed, 360 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          6 of 6 items passed, 361 s
    PASS  lvs          10 of 10 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 382 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_track_interval_cycles=136 bench_idle_latency_cycles=220
    synth_cells=44446 die_area_um2=2.2632e+06 core_area_um2=2.1781e+06
    cell_area_um2=9.351e+05 wire_length_um=3.2267e+06 power_mw=49.25
    period_ns=7.3 setup_slack_ns=0.49675 hold_slack_ns=0.062326
    timed_endpoints=47085 exceptions=10 excepted_endpoints=15514
    max_delays_ns=7.3
    SIGNOFF PASS caulk_zf: 31 passed; not applicable: frozen, levels, faults

Every check passed, with nothing pending, and the recorded figures
(runs/signoff.csv, written by r12 and again unchanged by r13) agreed with
the build (``record``). At a release of over 10,000 cells the tool leaves
out the kit's extra DRC rules, as its note says; r13 ran them on the same
layout and they passed.

4 Release 1.0
=============

Release 1.0 is commit 4395ba6: ``make signoff`` from a clean checkout
(r13) and the release run on its build (r14) both gave SIGNOFF PASS, and
every own check passed.

5 r15, after the release
========================

Commit ba0316f, after the release, moved repeated flow code into
procedures (a chain of delay buffers ahead of a clock pin in the clock
tree stage; the Liberty files of one corner in common.tcl) with no change
in function intended. r15 is ``make signoff`` from a clean clone of that
commit, on 8 threads pinned to cores 8 to 14. Its final DEF, its LEF,
its five Liberty views, both SDC files and the routed netlist are byte
for byte those of r13. Its sign-off run gave:

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits beside a fresh clone)
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  bench        16 of 16 items passed, 15 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  crossings    6 of 6 items passed, 49 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  macros       7 of 7 items passed, 88 s
    PASS  electrical   19 of 19 items passed, 91 s
    PASS  corners      12 of 12 items passed, 91 s
    PASS  slack        39 of 39 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  clocks       16 of 16 items passed, 160 s
    PASS  constrained  19 of 19 items passed, 160 s
    PASS  exceptions   3 of 3 items passed, 160 s
    PASS  sdc          23 of 23 items passed, 161 s
    PASS  routing      6 of 6 items passed, 217 s
    PASS  power        4 of 4 items passed, 243 s
    PASS  gatesim      24 of 24 items passed, 263 s
    PASS  ir           2 of 2 items passed, 301 s
    PASS  rtl          6 of 6 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 346 s
    PASS  lvs          10 of 10 items passed, 415 s
    PASS  drc          3 of 3 items passed, 1771 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caulk_zf: 29 passed; not applicable: lock, frozen, levels, faults, record

(The lock line is shortened: the clone stood where no locked limits are
found.) Every own check passed (``checks: all passed``), and
runs/signoff.csv was written again with no change.


.. ============================================================================
.. release_r18.rst : runs r18 to r20, release 1.1 from a clean checkout
.. ============================================================================

==========================================
r18 to r20 Release 1.1
==========================================

1 Runs
======

- r18: ``make signoff`` in a fresh clone of commit 6266a7f with an empty
  build folder. The clone stayed at that commit for the whole run, and
  the run left it without a change (runs/signoff.csv was written again
  with the same figures at both levels). The 1.0 flow to GDS took 36
  minutes and the 1.0 views and the shift power estimate 2 minutes. Then
  the two lanes ran side by side from 00:17. The 1.0 lane (cores 8 to 14)
  ended at 00:56: sign-off, whose DRC took 33 minutes beside the other
  checks, then the own checks and the power corners. The 1.1 lane (cores 0
  to 7) ended at 01:10: the synthesis of the patched RTL and the ECO
  stages to the GDS in 12 minutes (routing 7.4 minutes), the views in 2,
  sign-off in 34 (DRC 33), then the own checks and the power corners.
  The whole target took 91 minutes.
- r19: ``signoff run signoff/caulk_zf_eco.toml --release -j 8`` on r18's
  build in the same clone, on cores 0 to 7.
- r20: ``signoff run signoff/caulk_zf.toml --release -j 7`` on r18's
  build, beside r19 on cores 8 to 14.

r18's 1.0 block equals r12's, r13's and r15's: its DEF and its views are
byte for byte those of r15. r18's 1.1 block equals r17's: its DEF is byte
for byte that of r17. The two synthesized netlists differ from earlier
ones only in the source paths that Yosys writes into them.

2 r18, make signoff
===================

The target's summary of both levels is below.

::

    == caulk_zf
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caulk_zf: 30 passed; not applicable: frozen, levels, faults, record
    checks: all passed
    build/power/caulk_zf_slow_1p08V_125C.log:figures: power_mw=40.254
    build/power/caulk_zf_fast_1p32V_m40C.log:figures: power_mw=60.523
    == caulk_zf_eco
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caulk_zf_eco: 31 passed; not applicable: levels, faults, record
    eco checks: all passed
    build/power/caulk_zf_eco_slow_1p08V_125C.log:figures: power_mw=40.282
    build/power/caulk_zf_eco_fast_1p32V_m40C.log:figures: power_mw=60.563

Every check of both levels passed, the lock check included (2 items at
1.0, 1 at 1.1), and ``rebuilt`` passed on the six views of each level.
At 1.1 the lines of the checks that matter most for the ECO were these::

    PASS  equiv        6 of 6 items passed, 97 s
    PASS  frozen       7 of 7 items passed, 197 s
    PASS  lvs          10 of 10 items passed, 469 s
    PASS  drc          3 of 3 items passed, 2005 s
    PASS  goals        8 of 8 items passed, 0 s

The frozen items gave 0 changes for ports, pins, pin order, outline,
placement and clock tree once the exceptions were taken, and ``0
frozen.except names that match no change``. The goals gave 118 cells
added (at most 174), 31 removed (31), 0 resized, 0 moved and 341 nets
rerouted (450), with the track interval at 136 and the lone latency at 220
cycles. The gate-level runs of both netlists of 1.1 printed
``FIGURE track_interval_cycles 136`` and ``FIGURE idle_latency_cycles
220`` from all four starts.

The own checks of 1.1 passed: the scan shift simulation through all 16
chains (86, 511, 510 x 6, 513, 510 x 7), the four-state simulation with
the 1.1 expectations, the slice check (all 872 registers 0 um from their
1.0 sites, site list equal to the reference), the clock check and the
final targets. The clock check's ``clk`` port lines of 1.1 at slow and
fast are below::

    clock_check clk     slow func  ports setup slack 1.002 at trk_valid need 0.450 ok
    clock_check clk     slow func  ports hold  slack 0.819 at res_data[48] need 0.450 ok
    clock_check clk     fast func  ports setup slack 2.900 at trk_valid need 0.191 ok
    clock_check clk     fast func  ports hold  slack 0.265 at res_data[48] need 0.191 ok

3 r19 and r20, release runs
===========================

Both release runs gave SIGNOFF PASS, with nothing pending. Their last
lines and the notes on what they left out are below::

    r19
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 251 s
    PASS  drc          3 of 3 items passed, 597 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS caulk_zf_eco: 32 passed; not applicable: levels, faults

    r20
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  drc          3 of 3 items passed, 543 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS caulk_zf: 31 passed; not applicable: frozen, levels, faults

The record check compared each level's figures with runs/signoff.csv and
found all 17 within 2%. The release runs leave out the kit's extra DRC
rules at this size, and both note that density was not checked; r18 ran
the extra rules at both levels and they passed.

4 Figures
=========

The figures below are sign-off's and the own checks' of r18.

=======================================  ==============  ==============
Figure                                   1.0             1.1
=======================================  ==============  ==============
Setup slack, func, slow (ns)             +0.497          +0.497
Setup slack, shift, slow (ns)            +2.448          +2.443
Hold slack, func and shift, fast (ns)    +0.062          +0.061
Hold slack, slow (ns)                    +0.226          +0.226
Clock-pin slew, typical (ps)             135             135
``clk`` skew, slow / typ / fast (ns)     0.333 / 0.202   0.333 / 0.201
                                         / 0.136         / 0.135
``clk`` latest insertion, slow (ns)      3.00            3.00
``clk`` port hold slack, fast (ns)       0.376           0.265
Power, func, slow / typ / fast (mW)      40.25 / 49.25   40.28 / 49.28
                                         / 60.52         / 60.56
IR drop VDD, VSS (%)                     0.090, 0.092    0.090, 0.092
Synthesized, logic, placed cells         44,446,         44,480,
                                         41,634, 53,913  41,631, 54,007
Cell area (um2)                          935,098         936,327
Utilization after routing                64.1%           64.1%
Wire length (um)                         3,226,694       3,246,495
Coverage, lines and branches             99.7%, 98.7%    99.7%, 99.6%
Mutants, all and control                 100%, 85%       100%, 85%
Track interval, lone latency (cycles)    136, 220        136, 220
Cells added, removed, resized, moved     n/a             118, 31, 0, 0
Nets rerouted                            n/a             341
=======================================  ==============  ==============

The ``clk`` port hold slack of 1.1 is set by the new output
``res_data[48]``, and keeps 0.074 ns over the chip's share. The kit's
extra DRC rules ran in r18 at both levels and passed.

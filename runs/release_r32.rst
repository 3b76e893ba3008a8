.. ============================================================================
.. release_r32.rst : runs r32 to r35, release 1.2 from a clean checkout
.. ============================================================================

==========================================
r32 to r35 Release 1.2
==========================================

1 Runs
======

- r32: ``make signoff`` in a fresh clone of commit d52ea17 with an empty
  build folder. The clone stayed at that commit for the whole run; the
  run rewrote runs/signoff.csv with the grade's figures added and those
  of 1.0 and 1.1 as before. The run took 138 minutes (8,261 s) on
  15 cores. The grade's lane reached its GDS after 62 minutes and its
  views after 65; its sign-off, own checks and power corners ended at 112
  minutes. The 1.0 flow reached GDS after 49 minutes and its views after
  52. From there the 1.0 sign-off, own checks and power corners on cores
  0 to 3 ended at 105 minutes, and the ECO (GDS at 77 minutes), the 1.1
  views, sign-off, own checks and power corners on cores 4 to 7 at 138.
  DRC with the kit's extra rules took 46, 50 and 38 minutes of the
  sign-off runs of 1.0, 1.1 and the grade.
- r33: ``signoff run signoff/caulk_zf_150.toml --release -j 7`` on r32's
  build, cores 8 to 14.
- r34: ``signoff run signoff/caulk_zf.toml --release -j 4`` on r32's
  build, cores 0 to 3, beside r33.
- r35: ``signoff run signoff/caulk_zf_eco.toml --release -j 4`` on r32's
  build, once the 1.1 lane of r32 had ended.

Each release run wrote to a folder of its own (``--out``), so that r32's
reports stayed in place.

2 r32, make signoff
===================

The target's summary of the three levels is below.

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
    == caulk_zf_150
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caulk_zf_150: 30 passed; not applicable: frozen, levels, faults, record
    checks: all passed
    build/power/caulk_zf_150_slow_1p08V_125C.log:figures: power_mw=45.341
    build/power/caulk_zf_150_fast_1p32V_m40C.log:figures: power_mw=68.172

Every check of the three levels passed, the lock check included, and
``rebuilt`` passed on the six views of each level. The own checks of the
grade passed: the scan shift simulation through all 16 chains (86, then
510 and 511 on ``clk``), the four-state simulation with the 1.1
expectations, the slice check (all 872 registers 0 um from their sites,
the site list equal to the reference), the clock check against the
grade's budgets, the final targets at 53.1% and 65.0%, and the pin check.
The grade's clock check lines of ``clk`` are below::

    clock_check clk     slow func  sinks  7670 insertion 2.638 2.829 2.977 registers  7654 skew 0.339 limit skew 0.350 insertion 3.200 ok
    clock_check clk     slow func  ports setup slack 0.988 at trk_valid need 0.447 ok
    clock_check clk     slow func  ports hold  slack 0.885 at res_ready need 0.447 ok
    clock_check clk     typ  func  sinks  7670 insertion 1.677 1.787 1.879 registers  7654 skew 0.202 limit skew 0.220 insertion 2.050 ok
    clock_check clk     fast func  sinks  7670 insertion 1.135 1.208 1.259 registers  7654 skew 0.124 limit skew 0.150 insertion 1.400 ok
    clock_check clk     fast func  ports hold  slack 0.363 at scan_in[12] need 0.189 ok

The SRAM read skew of the worst bank was 0.020, 0.014 and 0.010 ns at
slow, typical and fast, against 0.60, 0.38 and 0.25 ns. The gate-level
runs of the grade's synthesized and final netlists printed ``FIGURE
track_interval_cycles 136`` and ``FIGURE idle_latency_cycles 220`` from
all four starts, at 6.66 ns.

3 The released levels rebuilt
=============================

Before any shared script or constraint changed, the SHA-256 of r18's
build outputs were taken from the build folder that matched the
committed views of both revisions: the final DEF, netlist, GDS and SPEF
of 1.0 and of 1.1 and every file of their views. r32's outputs were
compared with them. The final DEF and netlist of both revisions,
and the LEF, the five Liberty views, the routed netlist and the two SDC
files of each, are equal byte for byte. The SPEF files of both revisions
(the flow's three and the views' three) differ from r18's only in their
``*DATE`` line, and the GDS files (the flow's and the views') are equal
record by record apart from the dates of their library and structure
headers. The grade's final DEF and netlist are those of the development
build r31 byte for byte, and its GDS equal apart from the dates.

4 r33 to r35, release runs
==========================

All three release runs gave SIGNOFF PASS, with nothing pending. Their
lines for the lock, the rebuilt views, DRC, the goals and the record, and
the notes on what they left out, are below::

    r33
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 698 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS caulk_zf_150: 31 passed; not applicable: frozen, levels, faults

    r34
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  drc          3 of 3 items passed, 829 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS caulk_zf: 31 passed; not applicable: frozen, levels, faults

    r35
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  drc          3 of 3 items passed, 696 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS caulk_zf_eco: 32 passed; not applicable: levels, faults

The record check compared each level's figures with runs/signoff.csv as
r32 wrote it and found all 17 within 2%. The release runs leave out the
kit's extra DRC rules at this size and do not check density; r32 ran the
extra rules at the three levels and they passed.

5 1.1 at 137 MHz against the grade
==================================

The figures of revision 1.1 at 137 MHz (r18, which r32 repeats) and of
the grade (r32) are given in the table below, from sign-off and the own
checks. Failing endpoints at 6.66 ns are those of the grade's constraints
(run r22 timed the 1.1 block with them).

=======================================  ====================  ====================
Figure                                   1.1, 7.30 ns          Grade, 6.66 ns
=======================================  ====================  ====================
Setup, func, slow / typ / fast (ns)      +0.497 / +2.217 /     +0.428 / +2.110 /
                                         +2.900                +2.731
Hold, func, slow / typ / fast (ns)       +0.226 / +0.127 /     +0.231 / +0.125 /
                                         +0.061                +0.063
Setup, shift, slow / typ / fast (ns)     +2.443 / +4.294 /     +0.751 / +3.042 /
                                         +5.355                +4.375
Hold, shift, slow / typ / fast (ns)      +0.227 / +0.127 /     +0.231 / +0.125 /
                                         +0.061                +0.063
Failing endpoints at 6.66 ns, slow       1 (-0.143 ns)         0
Synthesized, logic, placed cells         44,480, 41,631,       44,627, 41,348,
                                         54,007                55,008
Cell area after routing (um2)            936,327               956,296
Starting, final utilization              52.7%, 64.1%          53.1%, 65.0%
Wire length (um)                         3,246,495             3,287,699
``clk`` skew, slow / typ / fast (ns)     0.333 / 0.201 /       0.339 / 0.202 /
                                         0.135                 0.124
``clk`` latest insertion (ns)            3.00 / 1.90 / 1.27    2.98 / 1.88 / 1.26
Clock-pin slew, typical (ps)             135                   114
Power, func, slow / typ / fast (mW)      40.28 / 49.28 /       45.34 / 55.51 /
                                         60.56                 68.17
Static IR drop, VDD / VSS                0.090% / 0.092%       0.121% / 0.103%
DRC, LVS, antenna                        clean                 clean
Flow from synthesis to GDS               12 min (the ECO,      48 min (7 threads)
                                         r18)
=======================================  ====================  ====================

The grade's skew over the register clock pins is 11 ps inside its budget
of 0.35 ns at slow, the narrowest margin of its clock check. Its clock
tree stage trimmed 778 leaves against 104 in 1.0, which added buffers but
kept the latest insertion at that of the 1.0 tree. Its power is 12.6%
above 1.1's at typical, for a clock 9.6% faster.

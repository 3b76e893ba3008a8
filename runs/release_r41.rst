.. ============================================================================
.. release_r41.rst : runs r41 to r45, release 1.3 from a clean checkout
.. ============================================================================

==========================================
r41 to r45 Release 1.3
==========================================

1 Runs
======

- r41: ``make signoff`` in a fresh clone of commit 9aaa90b with an empty
  build folder. The clone stayed at that commit for the whole run; the
  run added the compact's figures to runs/signoff.csv and wrote those of
  the other three levels as before. It took 112 minutes (6,741 s) on
  15 cores, against 138 minutes for three levels in r32. The 1.0 flow
  reached GDS after 44 minutes and its views after 47; its sign-off, own
  checks and power corners on cores 0 to 3 ended at 97 minutes, and the
  ECO (GDS at 67 minutes), the 1.1 views, sign-off, own checks and power
  corners on cores 4 to 7 at 112. The grade reached GDS after 60 minutes
  and ended at 106. The compact, with 7 threads on any core, reached GDS
  after 62 minutes and its views after 65, and ended at 104. DRC took 44,
  37, 38 and 34 minutes of the sign-off runs of 1.0, 1.1, the grade and
  the compact.
- r42: ``signoff run signoff/caulk_zf_compact.toml --release -j 4`` on
  r41's build.
- r43: ``signoff run signoff/caulk_zf.toml --release -j 3``, r44 the same
  for ``caulk_zf_eco`` and r45 for ``caulk_zf_150`` with ``-j 4``, all
  four side by side once r41 had ended.

Each release run wrote to a folder of its own (``--out``), so that r41's
reports stayed in place.

2 r41, make signoff
===================

The target's summary of the four levels is below.

::

    == caulk_zf
    SIGNOFF PASS caulk_zf: 30 passed; not applicable: frozen, levels, faults, record
    checks: all passed
    build/power/caulk_zf_slow_1p08V_125C.log:figures: power_mw=40.254
    build/power/caulk_zf_fast_1p32V_m40C.log:figures: power_mw=60.523
    == caulk_zf_eco
    SIGNOFF PASS caulk_zf_eco: 31 passed; not applicable: levels, faults, record
    eco checks: all passed
    build/power/caulk_zf_eco_slow_1p08V_125C.log:figures: power_mw=40.282
    build/power/caulk_zf_eco_fast_1p32V_m40C.log:figures: power_mw=60.563
    == caulk_zf_150
    SIGNOFF PASS caulk_zf_150: 30 passed; not applicable: frozen, levels, faults, record
    checks: all passed
    build/power/caulk_zf_150_slow_1p08V_125C.log:figures: power_mw=45.341
    build/power/caulk_zf_150_fast_1p32V_m40C.log:figures: power_mw=68.172
    == caulk_zf_compact
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caulk_zf_compact: 30 passed; not applicable: frozen, levels, faults, record
    checks: all passed
    build/power/caulk_zf_compact_slow_1p08V_125C.log:figures: power_mw=40.408
    build/power/caulk_zf_compact_fast_1p32V_m40C.log:figures: power_mw=60.806

Every check of the four levels passed, the lock check included, and
``rebuilt`` passed on the six views of each level, the compact's
committed from r40. The own checks of the compact passed: the scan shift
simulation through all 16 chains, the four-state simulation with the 1.1
expectations, the slice check (all 872 registers 0 um from their sites,
the site list equal to tests/slices/compact_slice_sites.txt), the clock
check against the compact's budgets and the final targets at 59.6% and
72.4%. The compact's clock check lines of ``clk`` in mode ``func`` are
below::

    clock_check clk     slow func  sinks  7670 insertion 2.506 2.705 2.921 skew 0.415 limit skew 0.630 insertion 3.850 ok
    clock_check clk     slow func  ports setup slack 0.738 at trk_valid need 0.438 ok
    clock_check clk     slow func  ports hold  slack 0.786 at res_ready need 0.438 ok
    clock_check clk     typ  func  sinks  7670 insertion 1.595 1.707 1.849 skew 0.254 limit skew 0.390 insertion 2.400 ok
    clock_check clk     fast func  sinks  7670 insertion 1.085 1.153 1.258 skew 0.173 limit skew 0.260 insertion 1.650 ok
    clock_check clk     fast func  ports hold  slack 0.367 at trk_data[7] need 0.189 ok

The gate-level runs of the compact's final netlist and of the 1.1
synthesized netlist printed ``FIGURE track_interval_cycles 136`` and
``FIGURE idle_latency_cycles 220`` from all four starts, as the 1.1 RTL
does.

3 The netlist and the builds compared
=====================================

The compact has no synthesis of its own. Its floorplan stage reads
build/eco/synth/caulk_zf.v, the file that ``caulk_zf_eco`` names as its
synthesized netlist, and the stamp of that stage records the file's
SHA-256, 7feaf480...bd353, which is that of the file that the ECO's
stages and both sign-off runs read in r41, and that of r32's 1.1
netlist.

The released levels were compared with r32's build, which the README
names as the build of release 1.2. The final DEF and netlists (with and
without supply pins) of 1.0, 1.1 and the grade, and the LEF, the five
Liberty views, the routed netlist and the two SDC files of each, are
equal to r32's byte for byte. The view SPEF files of the three levels
differ from r32's only in their ``*DATE`` line, and the view GDS files
are equal record by record apart from the dates of their library and
structure headers. The scripts that the released levels share with the
compact (the floorplan, global placement and target check stages, the
clock, slice and pin table scripts and the Makefile) therefore leave
their builds as released.

The compact of r41 equals the development build r40: the final DEF and
netlist byte for byte, the nine files of its views that the flow writes
as text byte for byte, and its GDS record by record apart from the dates.

4 r42 to r45, release runs
==========================

All four release runs gave SIGNOFF PASS, with nothing pending. They ran
side by side from the end of r41 and ended after 18, 22, 22 and 20
minutes (r42 to r45). Their lines for the lock, the rebuilt views, DRC,
the goals and the record, and the notes on what they left out, are
below::

    r42
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  drc          3 of 3 items passed, 930 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS caulk_zf_compact: 31 passed; not applicable: frozen, levels, faults

    r43
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1091 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS caulk_zf: 31 passed; not applicable: frozen, levels, faults

    r44
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  drc          3 of 3 items passed, 981 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS caulk_zf_eco: 32 passed; not applicable: levels, faults

    r45
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  drc          3 of 3 items passed, 953 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS caulk_zf_150: 31 passed; not applicable: frozen, levels, faults

The DRC lines of r43 to r45 carry the same two notes as r42. The record
check compared each level's figures with runs/signoff.csv as r41 wrote
it and found all 17 within 2%. r41 and the four release runs together
took 134 minutes.

5 1.1 against the compact
=========================

The figures of revision 1.1 (r41, equal to r32 and r18) and of the
compact (r41) are given in the table below, from sign-off, the own checks
and the flow's logs.

=======================================  ====================  ====================
Figure                                   1.1, 1.0 outline      Compact
=======================================  ====================  ====================
Setup, func, slow / typ / fast (ns)      +0.497 / +2.217 /     +0.704 / +2.101 /
                                         +2.900                +2.840
Hold, func, slow / typ / fast (ns)       +0.226 / +0.127 /     +0.196 / +0.124 /
                                         +0.061                +0.054
Setup, shift, slow / typ / fast (ns)     +2.443 / +4.294 /     +2.778 / +4.561 /
                                         +5.355                +5.584
Hold, shift, slow / typ / fast (ns)      +0.227 / +0.127 /     +0.196 / +0.124 /
                                         +0.061                +0.054
Synthesized, logic, placed cells         44,480, 41,631,       44,480, 41,631,
                                         54,007                54,021
Cell area after routing (um2)            936,327               935,523
Die, core (um2)                          2,263,159, 2,178,115  2,016,400, 1,927,089
Starting, placed, final utilization      52.7%, 61.1% (1.0's   59.6%, 69.0%, 72.4%
                                         placement), 64.1%
Zone density after routing: west,        53.3%, 62.5%, 66.7%,  48.9%, 63.0%, 80.5%,
columns 0 and 1, centre, columns 2       54.8%, 54.1%, 54.6%   70.4%, 72.2%, 46.3%
and 3                                    (1.0's block)
Global route usage, Metal2 to Metal5     63.2%, 58.1%, 22.4%,  63.2%, 58.6%, 25.9%,
                                         20.3% (1.0's)         24.9%
Wire length after routing (um)           3,246,495             3,038,837
``clk`` skew, slow / typ / fast (ns)     0.333 / 0.201 /       0.415 / 0.254 /
                                         0.135                 0.173
``clk`` latest insertion (ns)            3.00 / 1.90 / 1.27    2.92 / 1.85 / 1.26
Clock-pin slew, typical (ps)             135                   112
Power, func, slow / typ / fast (mW)      40.28 / 49.28 /       40.41 / 49.46 /
                                         60.56                 60.81
Static IR drop, VDD / VSS                0.090% / 0.092%       0.098% / 0.093%
DRC, LVS, antenna                        clean                 clean
Flow stages, floorplan to GDS            43 min for 1.0 and    61 min (7 threads,
                                         18 min for the ECO    shared cores)
                                         (8 threads)
=======================================  ====================  ====================

The compact holds the same cells in 10.9% less die area. Its register
paths keep more setup margin than 1.1's, because placement repairs them
to a 0.55 ns ideal margin at no cost in area, and its hold at fast is
7 ps lower. Its wires are 6.4% shorter, while the power at typical is
0.4% higher, most of it in the clock (15.24 against 15.04 mW), whose
tree has 371 trim buffers where 1.0's has 104. The skew is 0.08 ns
higher at slow and lies within the compact's budgets, which the margin
raised (specification section 12.8). The band of column 1, where the
layer table stands, is the densest zone at 80.5%; every other zone stays
at 72% or below.

6 What was not checked
======================

The release runs leave out the kit's extra DRC rules at this size, as in
r33 to r35; r41 ran them at all four levels and they passed. No run
checks density (sign-off's note: density was not checked). No scan
pattern generation or fault simulation was run for the compact's chains.

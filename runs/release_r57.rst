.. ============================================================================
.. release_r57.rst : runs r57 to r62, release 1.4 in one make signoff
.. ============================================================================

==========================================
r57 to r62 Release 1.4, one make signoff
==========================================

1 Runs
======

- r57: ``make signoff`` in a fresh clone of commit 0a6a48b with an empty
  build folder and the project's lock folder beside the clone, started
  at 22:08 and ended at 01:39 (211 minutes), with exit status
  0 (the target printed no error and make reported none). It ran in one piece: the build of all five levels, their
  views, the five sign-off runs with ``--record``, every level's own
  checks and the power corners, in the lanes of the Makefile, with the
  derivative lanes' sign-off runs one at a time under the lock of commit
  1b6ce63.
- r58 to r62: ``signoff run signoff/NAME.toml --release`` of each level on
  r57's build, each with a folder of its own (``--out``), so that r57's
  reports stayed in place. Each was started once the level's recorded
  run had ended, while r57 went on with the other levels, and ran on
  cores that r57's lanes no longer used (section 4).

Commit 0a6a48b differs from 1f432e2, the commit of r51, in the Makefile
(the lock on the derivative lanes' sign-off runs and its comment) and in
documents and records only; no flow script, RTL, patch, setting or
sign-off configuration changed between them.

2 Build
=======

The flows reached GDS after the following times from the start, with
the four routing lanes at once on 15 cores:

===========================  ========  ======
Level                        GDS at    r51
===========================  ========  ======
``caulk_zf`` (1.0)           67 min    87 min
``caulk_zf_lp``              85 min    103 min
``caulk_zf_150``             86 min    104 min
``caulk_zf_compact``         90 min    110 min
``caulk_zf_eco`` (1.1)       94 min    116 min
===========================  ========  ======

The LEF and the five Liberty views of every level are equal byte for
byte to those committed under views/ (1.0 in views/, the others in
views/1.1, views/150, views/compact and views/lp), which sign-off's
``rebuilt`` check of each level also found. The low-power block's routed
netlist and both SDC files equal r51's byte for byte; its SPEF files
differ from r51's only in the ``*DATE`` line, and its GDS only in the
dates of the structure records (klayout's layout compare found the two
layouts equal, 238 cells each).

3 r57, sign-off and own checks
==============================

The summary that the target prints at its end, per level::

    == caulk_zf
    SIGNOFF PASS caulk_zf: 30 passed; not applicable: frozen, levels, faults, record
    checks: all passed
    == caulk_zf_eco
    SIGNOFF PASS caulk_zf_eco: 31 passed; not applicable: levels, faults, record
    eco checks: all passed
    == caulk_zf_150
    SIGNOFF PASS caulk_zf_150: 30 passed; not applicable: frozen, levels, faults, record
    checks: all passed
    == caulk_zf_compact
    SIGNOFF PASS caulk_zf_compact: 30 passed; not applicable: frozen, levels, faults, record
    checks: all passed
    == caulk_zf_lp
    SIGNOFF PASS caulk_zf_lp: 30 passed; not applicable: frozen, levels, faults, record
    checks: all passed

Every sign-off run gave SIGNOFF PASS with the lock check passing against
the project's lock folder; ``record`` is not applicable in a recorded
run, whose figures it writes. The figures written to runs/signoff.csv
equal the committed rows of all five levels (``git status`` of the
clone showed no change after the run). The DRC check was the longest
step of each sign-off run (2,119 s for the low-power block, 2,353 to
2,555 s for the others, with other runs beside it).

The own checks passed at every level; for the low-power block these are
the scan shift simulation, the four-state simulation with the 1.1
expectations, the slice check (952 registers), the clock check against
1.0's budgets, the final targets, the pin check against views/1.1's LEF
and the count check on the RTL (116 gates) and the final netlist (118
gates). Its clock check lines of ``clk`` at slow in mode ``func``::

    clock_check clk     slow func  sinks  7753 insertion 2.880 3.044 3.245 skew 0.365 limit skew 0.390 insertion 3.850 ok
    clock_check clk     slow func  ports setup slack 0.656 at trk_valid need 0.487 ok
    clock_check clk     slow func  ports hold  slack 0.869 at trk_data[29] need 0.487 ok

The power corners (func, mW) were::

    caulk_zf          40.254 at slow   60.523 at fast
    caulk_zf_eco      40.282 at slow   60.563 at fast
    caulk_zf_150      45.341 at slow   68.172 at fast
    caulk_zf_compact  40.408 at slow   60.806 at fast
    caulk_zf_lp       29.095 at slow   43.596 at fast

and the low-power block's recorded figures: power_mw 35.4647 at typical,
setup slack +0.341 ns, hold slack +0.054 ns, 45,317 synthesized cells,
cell area 943,376 um2, wire length 3.3739e6 um. All equal r51's (and so
r50's), and those of the released levels equal r41's.

4 r58 to r62, release runs
==========================

=====  ====================  ====================================================  ==========  =========
Run    Level                 Verdict                                               Time        Cores
=====  ====================  ====================================================  ==========  =========
r58    ``caulk_zf``          SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  17.4 min    0-3, -j 4
r59    ``caulk_zf_lp``       SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  16.4 min    any, -j 4
r60    ``caulk_zf_eco``      SIGNOFF PASS, 32 passed; n/a: levels, faults          15.4 min    0-7, -j 5
r61    ``caulk_zf_150``      SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  15.1 min    any, -j 5
r62    ``caulk_zf_compact``  SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  14.2 min    any, -j 5
=====  ====================  ====================================================  ==========  =========

5 Time
======

The lanes of r57 ended at these times from the start: 1.0 after 120
minutes, the low-power block after 134 (its sign-off run took the lock
first, at 89 minutes), 1.1 after 144, the grade after 175 and the
compact after 211. The three derivative sign-off runs, one after the
other under the lock, are the last part of the target: they ended at
124, 165 and 204 minutes, 35 to 41 minutes each, most of it DRC. The
release runs started at 129 (r58), 133 (r59), 153 (r60), 169 (r61) and
205 minutes (r62), each once its level's recorded run had ended, and
the last ended 219 minutes after r57's start. The target and the five
release runs therefore took 3 h 39 min together; the target used 1,905
minutes of processor time. The machine's used memory, read eight times
during the run, was at most 26 GB of 48 GB, with three sign-off runs and
a power corner at once; no run was ended by the kernel.

6 What was not checked
======================

- No test patterns were generated and no fault simulation was run for
  the low-power block's scan chains, as for the earlier releases.
- The macro power by access count rests on the macro's typical Liberty
  and the RTL's counts; it was not measured in a gate-level power run.
- The released levels' builds were compared with the committed views and
  with r51's figures, not database against database (r51's record gives
  that comparison of the clock tree stage).

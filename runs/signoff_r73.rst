.. ============================================================================
.. signoff_r73.rst : runs r73 and r75 to r79, the six-level make signoff at 9c40233
.. ============================================================================

==========================================
r73 Six-level make signoff at 9c40233
==========================================

1 Runs
======

- r73: ``make signoff`` in a fresh clone of commit 9c40233, whose
  signoff/pending is empty, with an empty build folder and the project's
  lock folder beside the clone, started at 19:36 as the release build of
  1.5, with the memory read once a minute and each level's release run
  to start once its recorded run had printed its verdict. Commit 9c40233
  differs from 00c12e8, the commit of r70 and r72, in documents, run
  records and the pending list only.
- r75 to r79: ``signoff run signoff/NAME.toml --release -j 4 --out
  build/release_NAME`` of each level whose recorded run had ended, on
  r73's build, beside r73.

r73 was stopped by hand at 00:43 (307 minutes), before its end, since
the session had to end within six hours of its start and the sign-off
run of revision 1.2, the last of the four that take the derivative
lanes' lock one at a time, had started only at 00:19 (283 minutes); with
its own checks, power corners and release run it would have ended about
1 h 20 min later. By then five of the six lanes had ended with every
sign-off run and own check passed, and their release runs had passed.
r73 is therefore not a release build, and release 1.5 is still not
recorded.

2 Build
=======

The flows reached GDS after the following times from the start, with
every routing lane at once on 15 cores (r72 in the last column, stopped
before 1.2 reached GDS):

===========================  ========  ======
Level                        GDS at    r72
===========================  ========  ======
``caulk_zf`` (1.0)           94 min    115 min
``caulk_zf_lp``              120 min   145 min
``caulk_zf_150``             121 min   145 min
``caulk_zf_compact``         130 min   155 min
``caulk_zf_eco`` (1.1)       133 min   157 min
``caulk_zf_mbist`` (1.2)     163 min   n/a
===========================  ========  ======

The LEF and the five Liberty views of all six levels are equal byte for
byte to those committed under views/ (1.0 in views/, the others in
views/1.1, views/150, views/compact, views/lp and views/mbist). The
routed netlist and DEF of revision 1.2 equal those of r70 byte for byte,
and its SPEF differs from r70's only in the ``*DATE`` line, so the
layout judged in r70 and r71 is the one that this build makes.

3 Recorded sign-off runs and own checks
=======================================

The verdicts and own check lines of the levels whose lanes had ended::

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

The recorded run of revision 1.2 printed no verdict. When r73 was
stopped, 28 of its checks had passed and none had failed (``rebuilt``,
``lock``, ``design``, ``size``, ``structure``, ``crossings``,
``placement``, ``equiv``, ``bench``, ``grid``, ``electrical``,
``parasitics``, ``corners``, ``slack``, ``antenna``, ``routing``,
``macros``, ``coverage``, ``power``, ``clocks``, ``exceptions``,
``constrained``, ``sdc``, ``lvs``, ``ir``, ``gatesim``, ``rtl`` and
``mutants``), and its DRC, started 17 minutes before, was still running.

Every recorded run gave the lock check passing against the project's
lock folder; ``record`` is not applicable in a recorded run, whose
figures it writes. ``git status`` of the clone showed no change to
runs/signoff.csv after these runs, so their figures equal the committed
rows. The DRC check took 3,887 s at 1.0, 3,286 s at 1.1, 3,031 s at the
low-power block, 3,337 s at the grade and 2,914 s at the compact, with
other runs beside it.

The power corners (func, mW) equal r57's::

    caulk_zf          40.254 at slow   60.523 at fast
    caulk_zf_eco      40.282 at slow   60.563 at fast
    caulk_zf_150      45.341 at slow   68.172 at fast
    caulk_zf_compact  40.408 at slow   60.806 at fast
    caulk_zf_lp       29.095 at slow   43.596 at fast

4 Release runs
==============

=====  ====================  ====================================================  ==========
Run    Level                 Verdict                                               Time
=====  ====================  ====================================================  ==========
r75    ``caulk_zf``          SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  18.6 min
r76    ``caulk_zf_lp``       SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  21.8 min
r77    ``caulk_zf_eco``      SIGNOFF PASS, 32 passed; n/a: levels, faults          24.2 min
r78    ``caulk_zf_150``      SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  21.8 min
r79    ``caulk_zf_compact``  SIGNOFF PASS, 31 passed; n/a: frozen, levels, faults  19.5 min
=====  ====================  ====================================================  ==========

Each started once its level's recorded run had printed its verdict, at
167 (r75), 178 (r76), 193 (r77), 234 (r78) and 283 minutes (r79) after
r73's start, with 4 threads on any core, beside r73's lanes.

5 Time and memory
=================

The lanes ended at these times from the start: 1.0 after 175 minutes,
the low-power block after 191, 1.1 after 204, the grade after 244 and
the compact after 293 minutes. The four sign-off runs under the
derivative lanes' lock ran one after the other: the low-power block's
from about 127 to 178 minutes, the grade's to 234, the compact's to 283
and revision 1.2's from 283 minutes. Revision 1.2 had reached GDS at
163 minutes and its views at 168, so its sign-off run waited 115
minutes for the lock. With its full run of about 58 minutes (r70), its
own checks and power corners, the target would have ended after about
6 hours, and its release run after about 6 h 20 min, longer than a
working session of this machine.

The machine's used memory, read 307 times, once a minute, was at most
40.6 GB of 48 GB, at 149 minutes, with the recorded runs of 1.0, 1.1 and the
low-power block and 1.2's ECO stage at once; no run was ended by the
kernel.

6 What was not checked
======================

- Revision 1.2's recorded run, own checks and power corners in this
  build, and its release run; r70 and r71 judged the same layout on a
  development build.
- No test patterns were generated and no fault simulation was run, as
  for the earlier releases.

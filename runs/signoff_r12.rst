.. ============================================================================
.. signoff_r12.rst : run r12, make signoff from a clean checkout with the
.. rebuilt clock tree and the views by mode
.. ============================================================================

==========================================
r12 Sign-off build from a clean checkout
==========================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 06c140e with an empty
build folder, on 8 threads pinned to cores 0 to 7. The clone stayed at
that commit for the whole run. The build took 33 minutes to GDS, the
views by mode and the scan shift power estimate 2 minutes, the sign-off
run 30 minutes (DRC alone 30 minutes, beside the rest) and the own checks
5 minutes, 70 minutes in all.

The commit changes the clock tree stage, the flow's port hold margin and
the hand-off views (runs/clock_tree.rst). The Liberty views committed at
that commit were still those of r09 by corner alone, so the sign-off
run's ``rebuilt`` check could not pass: this run's views, by mode and
corner, were committed afterwards, with the figures of this record.

2 Result
========

The tool's lines are below (abridged, and the lock line shortened; every
other check passed).

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits beside a fresh clone)
    ERROR rebuilt      1 of 2 items passed, 0 s
            error run: rebuilt.committed: there is no file views/caulk_zf_*.lib
    PASS  drc          3 of 3 items passed, 1784 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL caulk_zf (not signed off): 28 passed; failed: rebuilt;
          not applicable: lock, frozen, levels, faults, record

The ``rebuilt`` item that passed is the LEF, which equals r09's. The own
checks that followed all passed (``checks: all passed``): scan shift
simulation, four-state simulation, slice check (``every sliced register
within 5.0 um of its site``), clock check (``clock_checks: PASS``, lines
in runs/clock_tree.rst section 7) and the final targets (utilization 64.1%
after routing).

3 Figures
=========

The figures below are sign-off's, from its report of this run.

=======================================  ==============  ==============
Figure                                   r10             r12
=======================================  ==============  ==============
Setup slack, func, slow (ns)             +0.507          +0.497
Setup slack, shift, slow (ns)            +2.602          +2.448
Hold slack, fast (ns)                    +0.057          +0.062
Hold slack, slow (ns)                    +0.203          +0.226
Clock-pin slew, typical (ps)             118             135
``clk`` skew, slow (ns)                  0.507           0.333
``clk`` mean insertion, slow (ns)        3.12            2.83
Port register skew (ns)                  0.203           0.091
Power, func workload, typical (mW)       50.61           49.25
of it clock power (mW)                   16.37           15.03
IR drop VDD, VSS (%)                     0.091, 0.093    0.090, 0.092
Placed cells                             54,353          53,913
Cell area (um2)                          940,944         935,098
Utilization after routing                64.3%           64.1%
Wire length (um)                         3,241,093       3,226,694
Coverage, lines and branches             99.7%, 98.7%    99.7%, 98.7%
Mutants, all and control                 100%, 85%       100%, 85%
Track interval, lone latency (cycles)    136, 220        136, 220
=======================================  ==============  ==============

The worst setup path moved from the refit (r10) to the vote sequencer
(``vote_seq/vs_slot[1]`` to ``vote_seq/hit_z[5]``), 10 ps worse. The
clock-pin slew at typical rose by 17 ps, to 135 ps against 150, on the
leaf of a gated lane (``g_lane[1].vote_lane/v2_shift[9]``). The scan
shift power estimate (``make power-shift``) is 39.5 mW at typical.

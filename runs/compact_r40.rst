.. ============================================================================
.. compact_r40.rst : run r40, the compact built to GDS and signed off
.. ============================================================================

=====================================================
r40 Compact derivative, routed and signed off
=====================================================

1 Run
=====

r40 ran ``make compact-final`` on the working copy of commit aef2399 with
the placement of r39 repaired to an ideal-clock margin of 0.55 ns, 7
threads on cores 8 to 14 for the stages after placement. Its views, its
clock diagnosis, the own checks and ``signoff run
signoff/caulk_zf_compact.toml`` followed on the same database, run by
hand with the commands of the Makefile, while the routing gate below was
added to ``flow/compact.mk``. The views were committed from r40 (commit
d11ef1d).

2 Placement and global route
============================

Placement met the margin with no area added: +0.551 ns at slow with ideal
clocks, 1,329,649 um² (69.0% of the core against the ceiling of 70%). The
placed zone densities were west 46.2%, column 0 58.3%, column 1 71.1%,
centre 65.9%, column 2 67.6% and column 3 43.7% of their free rows. The
slot contexts stood 99% in the centre (x 1,250 to 1,947 um), the layer
table 84% in columns 0 and 1, and the peak search 78% in the band of
column 2, where the centre's surplus went.

The slot-select paths of C2 kept their margins with ideal clocks at slow:
the refit slot select to the context word (``refit/rf_slot`` to
``refit/word``) at +0.551 ns, the margin that placement repaired to, and
the vote sequencer's slot select to ``hit_z`` (``vote_seq/vs_slot`` to
``vote_seq/hit_z``) above 1.5 ns (``flow/endpoints.tcl``, no vote
sequencer endpoint below 1.5 ns). Routed and extracted they stand at
0.865 and 1.259 ns with ideal clocks (0.787 ns for the refit path in the
clock diagnosis, section 4), against 0.49 and 0.470 ns in 1.1.

The clock tree balanced its groups with 281 buffers in three rounds (means
at slow 2.643 to 2.738 ns) and trimmed 321 of its 1,417 leaves in the
first round, 371 buffers in all (1.0: 380 and 104, the 150 MHz grade: 352
and 778). Global routing ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          136177         86038           63.18%             0 /  0 /  0
    Metal3          242190        141856           58.57%             0 /  0 /  0
    Metal4          334340         86689           25.93%             0 /  0 /  0
    Metal5          366027         91044           24.87%             0 /  0 /  0
    Total          1078734        405627           37.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4015958 um

The congestion map (runs/congestion_r40_compact.png, written by
``flow/congestion_image.tcl``, which ``make compact-congestion-image``
runs) was read in the regions below, on the global router's 7.2 um tiles,
beside the same regions of the 1.0 block's global route (the release
build, whose final DEF equals r32's) from the same script.

=================================  ==================  ==================
Region                             1.0, mean / p95     r40, mean / p95
=================================  ==================  ==================
South SRAM pin edge, 30 um         69.4% / 88.2%       70.5% / 88.2%
North SRAM pin edge, 30 um         68.7% / 83.3%       70.4% / 91.2%
Band of columns 0 and 1            80.6% / 94.1%       83.7% / 97.2%
Centre, west edge, 60 um           70.1% / 90.0%       71.9% / 94.1%
Centre, east edge, 60 um           61.4% / 76.7%       66.1% / 80.0%
Centre                             66.6% / 85.3%       69.3% / 88.2%
Band of columns 2 and 3            66.2% / 80.0%       66.3% / 82.4%
=================================  ==================  ==================

No tile overflowed. The band of columns 0 and 1, where the layer table
stands, is the densest region, as in 1.0, and the north pin edge is the
edge whose upper tiles rose most.

3 Routing gate
==============

The detailed route started from +0.07 ns on global route estimates, above
1.0's gate of -0.2 ns. The worst endpoints of each unit on those
estimates and on the extracted routed database (before the routed ECO
stage) are given below, at slow with propagated clocks
(``flow/endpoints.tcl``).

==================================  ==========  ==========  ==========
Worst endpoint, unit                Estimates   Extracted   Gain
==================================  ==========  ==========  ==========
``refit``, register to register     +0.066      +0.691      0.63 ns
``cfg_regs``, register to register  +0.115      +0.686      0.57 ns
``trk_in``, ``trk_valid`` to        +0.528      +0.736      0.21 ns
register
==================================  ==========  ==========  ==========

The estimates are pessimistic by 0.57 to 0.63 ns on register paths and
by 0.21 ns at the track input. The compact's gate is set from the
smallest gain, -0.20 ns (``ROUTE_SETUP_GATE`` in ``flow/compact.mk``), so
that an input path that starts routing at the gate still meets on the
extracted wires. The 150 MHz grade's -0.4 ns would let such a path fail.

Detailed routing took 1,130 s and ended with no violation and no antenna
net; the routed ECO stage (1,146 s) resized one clock leaf driver whose
sinks passed 0.18 ns of slew at slow and added two buffers for fanout.
The final design area is 1,395,687 um², 72.4% of the core against the
ceiling of 75%.

4 Clock budgets
===============

The clock diagnosis (``make compact-clock-diagnosis``) of the routed
database at slow gave the margins below.

=======================  ===========  =================================================
Path kind, setup, slow   Margin (ns)  Worst path
=======================  ===========  =================================================
Register to register     0.787        ``refit/rf_slot[0]`` to ``refit/word[46]``
SRAM read to ``rd_q``    1.332        bank 3 ``B_DOUT[10]``
Register to SRAM input   3.341        peak search to bank 6 ``B_MEN``
Track input to register  0.738        ``trk_valid`` (slack)
Register to output       2.308        lane 3 to ``scan_out[1]`` (slack)
=======================  ===========  =================================================

By the rule of specification section 9.2 the skew at slow stays below the
smallest margin, 0.738 ns, less 0.10 ns: 0.63 ns. The mean insertions of
the clock check (2.705, 1.707 and 1.153 ns at slow, typical and fast)
give 0.39 ns at typical and 0.26 ns at fast, and the 15% port share
against the 0.25 ns of hold repair at the ports gives an insertion of
1.65 ns at fast, 2.40 ns at typical and 3.85 ns at slow, as for 1.0. The
skew measured by the clock check is 0.415, 0.254 and 0.173 ns, each over
1.0's budget of 0.39, 0.25 and 0.17 ns and inside the compact's own.
The spread sits in the centre (0.409 ns at slow, from the centroid's
registers at 2.506 ns to the slot contexts at 2.921 ns); the tree's
groups are balanced at slow only, and the skew grew from 0.230 ns on
placement estimates to 0.415 ns extracted, where 1.0's grew from 0.204 to
0.333 ns.

5 Own checks
============

The own checks passed on r40, each with the compact's inputs: scan shift
through all 16 chains (SCAN PASS), the four-state simulation of revision
1.1, the slice check (872 registers at 0.000 um from their sites, the list
equal to tests/slices/compact_slice_sites.txt), the clock check against
the budgets above with the port share (0.738 ns of setup at
``trk_valid`` against 0.438, 0.367 ns of hold at fast against 0.189) and
the final targets (72.4% after routing, at most 75%).

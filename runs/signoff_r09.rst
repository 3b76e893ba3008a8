.. ============================================================================
.. signoff_r09.rst : run r09, make signoff from a clean checkout
.. ============================================================================

==========================================
r09 Sign-off build from a clean checkout
==========================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit dc6269d with an empty build
folder, on 8 threads pinned to 8 cores. While detailed routing ran, the
clone was moved to commit f8a7991, which changes only ``flow/eco.tcl``
(clock leaf buffers sized up). No stage before ``eco`` reads that file, so
every stage ran from the inputs of f8a7991, as its content stamps show.
The build took 38 minutes to GDS, the views 2 minutes, the sign-off run 25
minutes (DRC alone 28 minutes, beside the rest) and the own checks 1
minute, about 69 minutes in all.

2 Result
========

The tool's lines are below.

::

    PASS  design size bench structure placement antenna crossings grid equiv
          macros parasitics electrical corners slack coverage clocks constrained
          sdc exceptions routing power gatesim ir rtl mutants lvs drc
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.50684 hold_slack_ns=0.056868 power_mw=50.607
             synth_cells=44446 die_area_um2=2.2632e+06 cell_area_um2=9.4094e+05
    SIGNOFF PASS caulk_zf: 28 passed; not applicable: lock, frozen, rebuilt,
             levels, faults, record

The lock check has no locked limits beside a fresh clone and was not
applicable there; ``signoff lock`` passes in the working checkout. The own
checks that followed printed the lines below.

::

    clock_check clk     slow func  sinks  7666 insertion 2.885 3.120 3.392 skew 0.507
    clock_check clk     typ  func  sinks  7666 insertion 1.827 1.967 2.127 skew 0.300
    clock_check clk     fast func  sinks  7666 insertion 1.238 1.330 1.423 skew 0.185
    ok   slice_distance     worst 0.000 um, 0 over 5.0 um
    ok   utilization_floorplan      52.7% of the core at the floorplan, target 52% within 2
    ok   utilization_final          64.3% after routing, at most 70
    checks: all passed

The scan shift simulation through the 16 chains and the four-state
simulation also passed on the final netlist. The main figures are given
in the table below.

==============================  ==========  ==========
Figure                          r08         r09
==============================  ==========  ==========
Setup WNS, func, slow (ns)      +0.809      +0.507
Setup WNS, shift, slow (ns)     n/a         +2.602
Hold WNS, fast (ns)             +0.049      +0.057
Clock-pin slew, typical (ps)    159         118
Clock skew, slow (ns)           0.661       0.507
Logic cells (sign-off size)     41,632      41,634
Placed cells                    n/a         54,353
Utilization after routing       64.5%       64.3%
Global route overflow           0           0
DRC and router violations       0           0
Static IR drop                  0.103%      0.093%
Power, workload (mW)            50.6        50.6
Track interval, lone latency    136, 220    136, 220
==============================  ==========  ==========

The track interval and lone latency are measured by the testbench on the
RTL and by sign-off's gate-level runs on the synthesized and the final
netlist. Global routing used 63% of Metal2, 58% of Metal3 and about 20%
of Metal4 and Metal5. The flow read +0.27 ns of setup after routing and
+0.24 ns after the ECO in all modes together. The ECO sized up one clock
leaf buffer and added four hold buffers, and both antenna rounds left no
net.

The LEF and the Liberty views of this build were then committed under
``views/`` with a ``[[rebuilt]]`` entry, and ``signoff run --only rebuilt``
on the same build passed (4 of 4 items). That check was not part of the
complete run above.

The final congestion report of global routing is below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          158340        100081           63.21%             0 /  0 /  0
    Metal3          279231        162548           58.21%             0 /  0 /  0
    Metal4          389245         88163           22.65%             0 /  0 /  0
    Metal5          418463         85314           20.39%             0 /  0 /  0
    Total          1245279        436106           35.02%             0 /  0 /  0

The worst ``clk`` path at slow runs from the refit's slot pointer through
the slot context's hit multiplexer into the refit's hit word, as the
excerpt below gives (clock tree lines left out).

::

    3.6827 ^ refit/rf_slot[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    5.1068 ^ slot_ctx/fanout22187/X (sg13g2_buf_1)          fanout 8, 109 fF
    6.1057 ^ slot_ctx/_09254_/Y (sg13g2_nand2_1)
    9.3485 ^ refit/word[47]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    9.8554   data required time
    0.5068   slack (MET)

A second ``make signoff`` (run r10) ran in another fresh clone, of
commit e5d8098 with the ``[[rebuilt]]`` entries, on 8 threads over 7
other cores. It gave SIGNOFF PASS with 29 checks passing, ``rebuilt``
included, and every own check passed. Its runs/signoff.csv equals r09's
in every figure, so the build reproduces exactly at 8 threads.

3 Layout
========

The routed block is shown in ``runs/layout_r09.png``.

4 Not checked
=============

Sign-off's DRC treats the SRAMs as the kit's cells and LVS takes them as
black boxes. The timing of the SRAMs rests on their Liberty views, of
which the kit gives slow, typical and fast corners.

.. ============================================================================
.. grade_r22_r29.rst : runs r22 to r29, the 150 MHz grade up to global route
.. ============================================================================

=====================================================
r22 to r29 Grade 150 MHz, synthesis to global route
=====================================================

1 Runs
======

- r22: the released 1.1 block (run r18's build) timed with the grade's
  constraints on its extracted wires, at slow and fast, by
  ``flow/endpoints.tcl`` and the clock diagnosis. No synthesis or layout.
- r23: first synthesis of the grade (vote sequencer, refit and register
  block by ORFS's delay script, the rest by 1.0's area script) and
  placement with the stock setup repair of 1.0.
- r24: the same netlist, placement repair to a 0.45 ns ideal-clock margin.
- r25: as r24, with the placement repair by sizing, pin swaps and cloning
  alone.
- r26: the delay units mapped by Yosys's own ABC script against a 5.1 ns
  target, placement as r25.
- r27: r23's netlist; repair with buffering, removal of the repair's
  buffer chains, and repair again by sizing.
- r28: as r27, with the refit's two dividers also mapped for delay.
- r29: r27 carried through the clock tree and global route, and the 1.0
  global route database timed with the grade's constraints for
  comparison.

Every grade run used 7 threads on cores 8 to 14, in ``build/g150``, with
the grade's constraints (``constraints/grade_150.sdc``). Placed figures
are the flow's with ideal clocks, placement parasitics, the scan
flip-flops, clock gates, 5% derates and the uncertainties.

2 Where the paths lie at 6.66 ns (r22)
======================================

The released 1.1 block, timed at 6.66 ns, fails at one endpoint. The
endpoint report's lines at slow with endpoints below 0.45 ns are below::

    unit                   kind                   count  worst_ns   total_ns  worst start -> end
    vote_seq               register_to_register       7    -0.143      1.588  vote_seq/vs_slot[1]$_DFFE_PN0P_/Q -> vote_seq/hit_z[5]$_DFF_PN0_/D
    refit                  register_to_register      45     0.015     14.568  refit/step[4]$_DFFE_PN0P_/Q -> refit/sum_sz[33]$_DFFE_PN0P_/D
    cfg_regs               register_to_register       2     0.425      0.860  trk_in/buffer_head[2]$_DFFE_PN0P_/Q -> cfg_regs/drop_count[29]$_DFFE_PN0P_/D

No hold endpoint fails at fast. The clock diagnosis gave the worst path
of each kind at slow with its ideal-clock margin::

    kind                     slack   launch  capture     skew    ideal
    sram_to_register         0.680    2.733    2.711   -0.022    0.701
    register_to_sram         2.828    2.711    2.713    0.001    2.826
    input_to_register        0.612     port    2.824        -        -
    register_to_output       1.998    2.752     port        -        -
    register_to_register    -0.143    2.835    2.862    0.027   -0.170

Only the vote sequencer, the refit and the register block need delay
mapping, so every other unit keeps the area mapping of 1.0.

3 Synthesis and placement attempts (r23 to r28)
===============================================

r23 synthesized 44,627 cells (730,675 um2), of which the floorplan stage
removes 3,246 ABC buffers, leaving 42,696 cells and 695,933 um2, 1.1%
more cell area than 1.0. The starting utilization in the 1.0 outline is
53.1%. Placed with 1.0's repair, the worst setup slack was +0.011 ns and
57 endpoints lay below 0.45 ns, 56 of them in the refit. Its worst path
ran from the step counter through a chain of four repair buffers of
falling size (``buf_8`` to ``buf_1``, 0.86 ns) into the accumulator's
adder, so the repair had stopped at 0 ns with weak buffers in place.

r24 repaired to the 0.45 ns margin. The worst slack fell to -0.599 ns on
a divider path (``refit/z0_op[1]`` to ``refit/z0_unit/acc[2]``), which
carried 40 ``rebuffer`` cells in a row, 0.10 to 0.14 ns each. Of the 71
buffers that the repair inserted, 44 were driven by another of them.

r25 repaired by sizing alone: +0.151 ns, 14 endpoints below 0.45 ns, the
worst the multiplier's final adder (``refit/cs_sum[5]`` to
``refit/prod[31]``).

r26 mapped the delay units with Yosys's own script against 5.1 ns (the
period less the margin, the uncertainty and the scan flip-flop's clock to
output and setup), since ORFS's scripts leave ABC's target unused: r23's
netlist came out the same at targets of 6.21 and 5.1 ns. The refit
shrank from 77,948 to 62,009 um2, and its accumulator's carry path grew
to 25 levels: -0.855 ns at placement.

r27 kept r23's netlist, repaired with buffering, removed the buffers of
the repair that drive or are driven by another one (54), and repaired
again by sizing: +0.298 ns, 11 endpoints below 0.45 ns, all in the z0
divider, a ripple carry chain of ``nand2`` pairs.

r28 also mapped the two dividers for delay. They grew from 12,736 and
10,680 um2 to 21,259 and 14,419 um2, and their paths came out slower:
-0.267 ns at placement (``refit/z0_op[0]`` to
``refit/z0_unit/subtract``).

=====  ======================================  =========  =========  ===========  ===========
Run    Change                                  Placed     Endpoints  Cell area    Start util.
                                               WNS (ns)   < 0.45 ns  (um2)
=====  ======================================  =========  =========  ===========  ===========
r23    delay units by ORFS's delay script      +0.011     57         695,933      53.1%
r24    repair to 0.45 ns                       -0.599     10         695,933      53.1%
r25    repair by sizing alone                  +0.151     14         695,933      53.1%
r26    Yosys's script at 5.1 ns                -0.855     29         682,895      52.5%
r27    buffer chains removed, then sizing      +0.298     11         695,933      53.1%
r28    r27 with the dividers mapped for delay  -0.267     14         704,463      53.5%
=====  ======================================  =========  =========  ===========  ===========

The cell areas are those after synthesis, without ABC buffers. The flow
keeps r27: ORFS's delay script on the vote sequencer, the refit and the
register block, the dividers by area, and the placement repair of r27.

4 Clock tree and global route (r29)
===================================

The clock tree stage gave a skew of 0.195 ns at slow and 0.173 ns at fast
on placement estimates, with a mean insertion of 2.863 ns at slow. Its
leaf trim added 491 buffers, against 104 in 1.0, and the utilization
rose to 65%. After the tree and before repair the worst slack was
+0.18 ns, where 1.0 showed -0.71 ns on the test pins' paths, which the
grade bounds at 30 ns.

Global routing ended without overflow. The final congestion report of
the grade is below::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          158340        101581           64.15%             0 /  0 /  0
    Metal3          279231        163152           58.43%             0 /  0 /  0
    Metal4          389245         89642           23.03%             0 /  0 /  0
    Metal5          418463         87366           20.88%             0 /  0 /  0
    Total          1245279        441741           35.47%             0 /  0 /  0

After repair on global route estimates the worst setup slack was
-0.31 ns (``refit/z0_op[1]`` to ``refit/z0_unit/acc[42]``, the divider's
carry chain), and detailed routing refused to start (``[ERROR FLW-0071]
setup -0.310 ns on routed estimates, repair before routing``).

The 1.0 global route database timed with the grade's constraints shows
how far these estimates lie from extraction. Its refit and vote sequencer
read -0.594 and -0.553 ns there, and +0.015 and -0.143 ns on the routed
and extracted 1.1 block (r22), whose ECO left both units' cells as they
were: 0.41 to 0.61 ns apart. The grade therefore starts detailed routing
from -0.4 ns on global route estimates (``ROUTE_SETUP_GATE``), where 1.0
keeps -0.2 ns. The endpoint report at global route gave::

    unit                   kind                   count  worst_ns   total_ns
    refit                  register_to_register     127    -0.310     25.121   (grade)
    refit                  register_to_register     206    -0.594     -7.334   (1.0)
    vote_seq               register_to_register       2     0.214      0.600   (grade)
    vote_seq               register_to_register      11    -0.553     -0.189   (1.0)

The delay mapping took the vote sequencer from -0.553 to +0.214 ns and
the refit from -0.594 to -0.310 ns on the same estimates.

5 Not checked
=============

No sign-off run was made on these databases. r23's placed design area was
not kept.

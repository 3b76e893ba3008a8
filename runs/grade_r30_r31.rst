.. ============================================================================
.. grade_r30_r31.rst : runs r30 and r31, the 150 MHz grade routed
.. ============================================================================

=====================================================
r30 and r31 Grade 150 MHz, routing and the port share
=====================================================

1 Runs
======

- r30: the flow of r27 and r29 (``make g150-final``, 7 threads, cores 8
  to 14) through detailed routing, with routing started from -0.4 ns on
  global route estimates. It was stopped in the routed ECO stage once the
  track input's slack was read on the extracted wires.
- r31: the same flow with the stream ports' setup repaired against the
  chip's share (``czf_port_setup`` of ``constraints/grade_150.sdc``), from
  synthesis to GDS.

2 Track input short of the port share (r30)
===========================================

On r30's extracted routed block the worst setup slack was +0.356 ns, in
the z0 divider, and the skew over all clock sinks 0.356 ns at slow. The
track input kept +0.366 ns, where the clock check needs 15% of the latest
insertion, 0.45 ns at 3.00 ns. Its path at slow is below::

    Startpoint: trk_valid (input port clocked by clk)
    Endpoint: trk_in/buffer_tail[16]$_DFFE_PN0P_
                                2.948    2.948   clock network delay (propagated)
                                2.650    5.598 ^ input external delay
         1    0.005    0.068    0.599    6.201 ^ hold24243/X (sg13g2_dlygate4sd3_1)
         1    0.008    0.064    0.139    6.340 ^ input22824/X (sg13g2_buf_1)
         6    0.037    0.196    0.303    7.482 v trk_in/place16033/X (sg13g2_buf_1)
         8    0.037    0.201    0.317    7.799 v trk_in/place16030/X (sg13g2_buf_1)
         8    0.036    0.194    0.309    8.108 v trk_in/place16029/X (sg13g2_buf_1)
                                2.624    9.284   clock network delay (propagated)
                                         0.366   slack (MET)

The port's hold repair (against minimum delays 0.25 ns below the
interface) put 0.60 ns of delay cell on the input, the capture register
was clocked 0.32 ns ahead of the mean arrival, and three single-drive
buffers of fanout 8 took 0.93 ns. At 7.30 ns the 1.0 block had a full
nanosecond here, so the 1.0 flow repairs the ports' hold against the
share and never needed it for setup. At 6.66 ns it does.

Sizing on the routed database alone did not recover it. A trial of the
routed ECO stage that sized for setup up to 0.48 ns resized two cells
(``[WARNING RSZ-0062] Unable to repair all setup violations.``) and was
not kept. The fix went to the constraints: in the flow's own mode the
grade's stream ports are timed against maximum delays 0.48 ns above
2.65 ns, the share at the grade's insertion budget of 3.20 ns, as the
1.0 flow does for hold. Sign-off's modes keep 2.65 ns. The 1.0 flow's
constraints give the same placed database with the change, byte for byte.

3 The grade routed (r31)
========================

Placement gave +0.284 ns with ideal clocks and 8 refit endpoints below
0.45 ns. The clock tree stage balanced with 352 buffers and trimmed the
leaves with 778 (1.0: 380 and 104), for a skew of 0.188 ns at slow and
0.167 ns at fast on placement estimates. Global routing ended without
overflow, with Metal2 at 64.1% and Metal3 at 58.3%; after its repair the
worst slack on its estimates was -0.26 ns, and the track input read
+0.712 ns in the func mode. Detailed routing took 1,148 s and ended with
no violation and no antenna net, at 3,285,651 um of wire.

The clock diagnosis of the routed block, on its extracted wires at slow
and before the ECO stage, gave the lines below::

    kind                     slack   launch  capture     skew    ideal
    sram_to_register         0.673    2.806    2.786   -0.021    0.693
    register_to_sram         3.079    2.856    2.862    0.006    3.073
    input_to_register        1.004     port    2.847        -        -
    register_to_output       1.858    2.803     port        -        -
    register_to_register     0.448    2.779    2.768   -0.010    0.459
    all    all         7670    2.639    2.827    2.977    0.338

One register endpoint remained below 0.45 ns (``refit/rf_slot[0]`` to
``refit/zl_q[6]``, +0.448 ns, ideal margin 0.459 ns).

The routed ECO stage found setup at +0.448 ns, hold at +0.063 ns and no
slew or capacitance miss, sized one gated lane clock leaf from
``sg13g2_buf_8`` to ``sg13g2_buf_16`` (slew over 0.18 ns at its sinks),
repaired hold, and routed again in 1,123 s, with 5 antenna nets cleared
in a second round. The final stage's figures on its own extraction were
setup +0.43 ns and hold +0.06 ns, a design area of 1,416,460 um2 (65%),
and a ``clk`` skew of 0.303 ns at slow and 0.132 ns at fast with the
latest arrival at 2.869 and 1.310 ns. The grade's flow took 48 minutes
from synthesis to GDS on 7 threads. Its LEF, written by ``make
g150-views``, equals that of revision 1.1 byte for byte.

4 Before and after
==================

The figures of the grade's routed block before and after the fix are
given in the table below, on the flow's extraction at slow, before the
routed ECO stage.

=================================  ===========  ===========
Figure                             r30          r31
=================================  ===========  ===========
Worst setup slack                  +0.356 ns    +0.448 ns
Track input setup slack            +0.366 ns    +1.004 ns
Register paths, worst ideal        0.435 ns     0.459 ns
margin
Skew over all sinks, slow          0.356 ns     0.338 ns
Detailed routing                   1,339 s      1,148 s
=================================  ===========  ===========

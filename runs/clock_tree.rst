.. ============================================================================
.. clock_tree.rst : runs r10 to r12, where the clk tree's skew and insertion
.. came from and what changed
.. ============================================================================

==========================================
Clock tree diagnosis and budgets
==========================================

1 Runs
======

- r10 (commit e5d8098): the routed block of the second clean sign-off
  build, read by the clock diagnosis (``flow/clock_diagnosis.tcl``) at
  slow and at fast, with the flow's corner SPEF files of ``6_final``.
  r10 rebuilt r09's block with the same flow inputs and gave the same
  figures (runs.rst), so its tree is r09's.
- r11 (working copy of commit 418471e, scratch folder): the clock tree and
  global route stages, run alone on r10's placed database (``3_place``)
  with the changed clock tree stage and constraints, 8 threads.
- r12 (commit 06c140e): ``make signoff`` from a clean checkout with both
  changes (section 5).

2 Where the insertion comes from (r10)
======================================

The diagnosis gives the arrival at the output of each trunk buffer at the
slow corner. The lines below are the tool's, in x order.

::

    buffer                       x_um     y_um   arrival
    clk_trunk_entry              12.0    381.8     0.148
    clk_tap_column_0            310.1    378.0     1.376
    clk_trunk_1                 383.5    378.0     0.293
    clk_pair_west               530.4    370.4     1.183
    clk_tap_column_1            750.2    370.4     1.362
    clk_trunk_2                 767.0    378.0     0.475
    clk_split_west             1032.0    374.2     0.975
    clk_trunk_3                1150.6    378.0     0.622
    clk_split_centre           1533.6    355.3     0.945
    clk_trunk_root             1533.6    389.3     0.787
    clk_pair_centre            1533.6    336.4     1.046
    clk_tap_centre             1544.6    378.0     1.153
    clk_split_east             2035.7    378.0     0.978
    clk_tap_column_2           2317.0    378.0     1.272
    clk_pair_east              2537.3    378.0     1.125
    clk_tap_column_3           2757.1    378.0     1.271

The trunk reaches the centre root (x = 1,534 um) at 0.79 ns and the taps
at 1.15 to 1.38 ns. The taps of columns 0 and 1 lie west of the root, so
their clock runs east to the centre and back west: 0.59 ns of the 1.38 ns
at the column 0 tap is that way back. The east taps, at the same depth,
arrive at 1.27 ns, and any trunk from the west edge to column 3 (2,757 um)
takes about that long, so the way back costs the latest tap about 0.1 ns,
not more. The mean sink arrival is 3.12 ns: 1.15 to 1.38 ns of trunk and
1.7 to 2.0 ns below the taps (branch buffer, the tree builder's levels,
clock gates and the trees below them, and the balance buffers).

The clock tree stage's log showed where the balance added to it. The
balance took the latest group mean as its target afresh in each round and
gave every group early by more than 60 ps at least one 120 ps buffer:

::

    clock balance round  1: latest group 2.877 ns, 123 groups early
    clock balance round  2: latest group 2.873 ns, 92 groups early
    clock balance round  5: latest group 2.974 ns, 62 groups early
    clock balance round  9: latest group 3.108 ns, 32 groups early
    clock balance round 10: latest group 3.141 ns, 39 groups early

A group 70 ps early got a 120 ps buffer and became the next target, so the
target rose by about 33 ps a round, 0.26 ns in all, and 39 groups were
still early when the rounds ran out.

3 Where the skew comes from (r10)
=================================

The sinks by kind and zone at slow (tool's lines, abridged):

::

    kind   zone       count  minimum     mean  maximum   spread
    all    all         7666    2.885    3.120    3.392    0.507
    all    centre      3732    2.893    3.131    3.387    0.494
    all    column_0    1099    2.944    3.172    3.349    0.405
    all    column_1    1098    2.990    3.176    3.392    0.403
    all    column_2     750    2.885    3.018    3.093    0.208
    all    column_3     786    2.954    3.024    3.110    0.157
    gated  centre      2817    2.893    3.126    3.387    0.494
    other  centre       915    2.996    3.146    3.209    0.213
    slice  all          768    2.978    3.096    3.237    0.259
    sram   all           16    2.990    3.105    3.232    0.241

    earliest sinks
        2.885  peak_search/cap_above[37]$_DFFE_PN0P_/CLK
        2.892  peak_search/g_col[2].best_q[1]$_DFF_PN0_/CLK
        2.893  refit/cs_carry[13]$_DFF_PN0_/CLK
        2.895  refit/sum_s[15]$_DFFE_PN0P_/CLK
    latest sinks
        3.391  layer_table/g_word[63].word_q[11]$_DFF_PN0_/CLK
        3.392  layer_table/g_word[63].word_q[9]$_DFF_PN0_/CLK

Each bank's SRAM clock pins and its slice registers lie within 0.10 ns of
each other (column 0: SRAM 3.145 to 3.232, slices 3.134 to 3.237), as the
shared branch intends. The skew lies inside the zones: the centre's gated
registers alone spread 0.494 ns. Two causes were found in r11's placed
database, where the earliest sinks were traced to their drivers:

- The tree builder hangs some sinks on a net that also drives the next
  level's buffers, for example ``refit/sum_s[15]`` on a net with six
  ``sg13g2_buf_8`` and that one register. Such a sink is clocked a buffer
  early. These were the earliest sinks, 0.10 to 0.25 ns ahead.
- The balance overshoot of section 2 left the groups' means 0.17 ns apart
  at placement (0.28 ns once routed), and the balance works on group
  means, not on the leaves inside a group.

4 Margins and budgets (r10)
===========================

The worst path of each kind, with the arrivals at its clock pins, the skew
term (capture less launch) and the slack with an ideal clock (tool's
lines):

::

    worst max path of each kind (slow)
    kind                     slack   launch  capture     skew    ideal
    sram_to_register         1.317    3.093    3.068   -0.025    1.342
    register_to_sram         3.402    3.018    2.990   -0.028    3.430
    input_to_register        1.497     port    3.103        -        -
    register_to_output       3.022    3.058     port        -        -
    register_to_register     0.507    3.079    3.098    0.019    0.488

    worst min path of each kind (fast)
    sram_to_register         1.767    1.354    1.358    0.004    1.771
    register_to_sram         0.066    1.287    1.311    0.023    0.090
    input_to_register        0.118     port    other        -        -
    register_to_output       0.121    1.292     port        -        -
    register_to_register     0.057    1.285    1.353    0.068    0.125

The budgets derived from these margins are in the specification (section
9.2): ``clk`` skew 0.39, 0.25 and 0.17 ns and insertion 3.85, 2.40 and
1.65 ns at slow, typical and fast, and at every port path 15% of the
insertion as slack. The clock check with these limits fails on r10's
routed block (run in a scratch folder on r10's ``6_final``):

::

    clock_check clk     slow func  sinks  7666 insertion 2.885 3.120 3.392 skew 0.507 limit skew 0.390 insertion 3.800 MISS
    clock_check clk     slow func  ports hold  slack 0.249 at trk_data[3] need 0.509 MISS
    clock_check clk     typ  func  sinks  7666 insertion 1.827 1.967 2.127 skew 0.300 limit skew 0.250 insertion 2.400 MISS
    clock_check clk     fast func  sinks  7666 insertion 1.238 1.330 1.423 skew 0.185 limit skew 0.170 insertion 1.650 MISS
    clock_check clk     fast func  ports hold  slack 0.121 at res_data[35] need 0.213 MISS
    clock_checks: FAIL

(That run used a slow insertion limit of 3.80 ns, since set to 3.85 ns.)
Skew is over the budget at every corner, and the port hold margin is short
at every corner. The insertion is within its budget.

5 Changes
=========

- Clock tree stage, balance: the target is the latest group mean of the
  first round and stays fixed, and an early group gets the whole number of
  buffers nearest its lag, so no group passes the target by more than half
  a buffer.
- Clock tree stage, sinks hung above the leaves: each moves to the nearest
  leaf of its net with room under the fanout limit, or to a buffer of its
  own.
- Clock tree stage, leaf trim: a leaf (a driver of sinks only) earlier than
  the latest leaf by more than 0.14 ns at slow gets buffers ahead of it.
- Constraints: the flow repairs hold on the ``clk`` ports against minimum
  delays 0.25 ns below the interface figures, so that each port path
  carries the chip's residual. Sign-off's modes keep the interface
  figures.

6 Before and after
==================

The table compares the clock tree stage's report (placement estimates) of
r10 with r11 on the same placement, and the routed figures of r10 with the
clean build r12. Figures are at slow unless marked.

======================================  =========  =========  =========  =========
Figure                                  r10,       r11,       r10,       r12,
                                        4_cts      4_cts      routed     routed
======================================  =========  =========  =========  =========
``clk`` skew (ns)                       0.325      0.204      0.507      0.333
``clk`` skew, fast (ns)                 0.202      0.172      0.185      0.136
``clk`` mean insertion (ns)             3.164      2.863      3.120      2.827
``clk`` latest arrival (ns)             3.321      2.968      3.392      2.999
Balance rounds, groups still early      10, 39     4, 0       n/a        n/a
Balance buffers                         730        380        n/a        n/a
Leaf trim buffers                       none       104        n/a        n/a
Port hold slack, fast (ns)              n/a        0.39       0.121      0.376
Port setup slack, slow (ns)             n/a        0.76       1.497      1.002
Worst setup, global route (ns)          -0.02      +0.05      n/a        n/a
Global route overflow                   0          0          n/a        n/a
======================================  =========  =========  =========  =========

The routed figures are the clock check's (corner SPEF files of
``6_final``), at the ``clk`` ports. r11's port slacks are estimates after
global route, mode ``func``.

7 After (r12)
=============

The diagnosis of r12's routed block at slow (tool's lines, abridged):

::

    clk_trunk_root             1533.6    389.3     0.811
    clk_tap_centre             1544.6    378.0     1.184
    clk_tap_column_0            310.1    378.0     1.391
    clk_tap_column_3           2757.1    378.0     1.296

    kind   zone       count  minimum     mean  maximum   spread
    all    all         7666    2.666    2.827    2.999    0.333
    all    centre      3732    2.690    2.845    2.999    0.309
    all    column_0    1099    2.714    2.879    2.997    0.283
    all    column_2     750    2.669    2.712    2.779    0.110
    slice  all          768    2.696    2.769    2.871    0.174
    sram   all           16    2.714    2.781    2.870    0.156

    earliest sinks
        2.666  g_lane[6].vote_lane/v1_s[12]$_DFF_PN0_/CLK
        2.669  centroid/ct_z0[7]$_DFFE_PN0P_/CLK
    latest sinks
        2.994  layer_table/g_word[14].word_q[1]$_DFF_PN0_/CLK
        2.998  slot_ctx/g_slot[1].g_hit[2].word_q[48]$_DFF_PN0_/CLK

    worst max path of each kind (slow)
    kind                     slack   launch  capture     skew    ideal
    sram_to_register         1.320    2.733    2.712   -0.022    1.341
    register_to_sram         3.468    2.712    2.714    0.001    3.466
    input_to_register        1.002     port    2.825        -        -
    register_to_output       2.432    2.753     port        -        -
    register_to_register     0.497    2.836    2.863    0.027    0.470

The trunk is unchanged (the taps within 0.03 ns of r10's). The 0.29 ns
that the balance used to add is gone from every zone, and the spread in
the centre fell from 0.494 to 0.309 ns. The latest sinks are still the
gated words of the layer table and the slot contexts, now 0.33 ns after
the earliest, the lane registers behind the gates of columns 2 and 3.
The smallest setup margin with an ideal clock is 0.47 ns (vote sequencer),
so the same rule as in the specification gives 0.37 ns, which the skew of
0.333 ns also meets. The clock check of ``make checks`` passes on r12:

::

    clock_check clk     slow func  sinks  7666 insertion 2.666 2.827 2.999 skew 0.333 limit skew 0.390 insertion 3.850 ok
    clock_check clk     slow func  ports setup slack 1.002 at trk_valid need 0.450 ok
    clock_check clk     slow func  ports hold  slack 0.854 at trk_data[13] need 0.450 ok
    clock_check clk     typ  func  sinks  7666 insertion 1.694 1.787 1.896 skew 0.202 limit skew 0.250 insertion 2.400 ok
    clock_check clk     fast func  sinks  7666 insertion 1.137 1.209 1.273 skew 0.136 limit skew 0.170 insertion 1.650 ok
    clock_check clk     fast func  ports hold  slack 0.376 at trk_data[13] need 0.191 ok
    clock_checks: PASS

An ECO step that would trim the leaves again on the extracted routed
wires was tried on r10's routed database in a scratch folder and not
kept: with the latest leaf of r10 as its target it put 2,030 buffers
ahead of 1,253 leaves, left the earliest sinks where they were (skew
0.520 ns at slow), and left the worst setup slack at -0.04 ns in the
flow's final report.


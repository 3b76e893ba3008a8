.. ============================================================================
.. first_synthesis.rst : run r01, first synthesis of the full RTL
.. ============================================================================

==========================================
r01 First synthesis
==========================================

1 Run
=====

The full RTL at ``LANES`` = 8 (commit e4f4ec8) was synthesized with Yosys
alone, hierarchically, with ``dfflibmap`` and ``abc`` against the slow
library, to compare each unit with the plan's estimate. The SRAMs were
black boxes. The lines below are from Yosys's ``stat -liberty``.

::

    Chip area for top module '\caulk_zf': 777789 (standard cells)
    flip-flops 8455 (414200 um2), clock gates 111

2 Result
========

The unit counts against the plan are given in the table below.

======================  ========  ==========  ==============
Unit                    Cells     Area (um2)  Plan (cells)
======================  ========  ==========  ==============
``czf_refit`` with      17,158    238,607     5,200
dividers
``czf_slot_ctx``        5,015     122,350     3,600
``czf_layer_table``     4,619     123,193     3,000
``czf_vote_lane`` x 8   4,105     71,337      7,200
``czf_peak_search``     3,752     64,776      2,500
``czf_hit_xform``       2,720     38,390      1,500
``czf_bank_ctrl`` x 8   2,088     51,035      1,200
``czf_trk_in``          1,454     26,216      600
``czf_centroid``        926       13,412      800
other units             1,097     28,473      1,300
Total                   42,934    777,789     about 27,000
======================  ========  ==========  ==============

3 Cause and fix
===============

The refit alone was 12,000 cells over its estimate. It carried one
combinational 16 x 16 multiplier per superlayer, wide parallel selections
of the eight hits for each superlayer, and two radix-4 dividers with three
subtractors each. The other units were within the size of the storage the
specification fixes (1,800 context bits, 1,792 table bits).

The refit was rebuilt around one pipelined multiplier that walks the hits
one per cycle, and two sequential dividers that build their numerator with
radix-4 Booth steps and divide radix-2 on the same adder. The lone-track
latency budget allows this: a solved fit takes 60 cycles instead of 35,
and the lone-track latency rose from 195 to 220 cycles against 288.

======================  ============  ============
Refit, Yosys count      Before        After
======================  ============  ============
Cells                   17,158        5,119
Area (um2)              238,607       79,282
Solved fit (cycles)     35            58, then 60
======================  ============  ============

Every case set matched the model before and after. The change gives up
the plan's one residual multiplier per superlayer, which served the
latency at 4 lanes. That latency was measured at 282 cycles with the
rebuilt refit (section 3 of the lane count record).

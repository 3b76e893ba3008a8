.. ============================================================================
.. antenna_r80_r85.rst : runs r80 to r85, antenna diodes at the SRAMs
.. ============================================================================

==========================================
r80 to r85 Antenna diodes at the SRAMs
==========================================

1 Fault
=======

The kit's antenna deck, in a copy that counts a diode or a driver for a
layer only where the layers up to it join it to the gate, shows one net
over the limit of 200 at each of the levels ``caulk_zf``,
``caulk_zf_eco``, ``caulk_zf_compact`` and ``caulk_zf_lp`` of commit
59aba95, on the final GDS with the macros' layouts. The table below gives
them. These figures come from a run of that deck outside the runs of this
record, which did not rebuild the layouts of 59aba95.

=====================  ============================================  ==================
Level                  SRAM pin (net)                                Ratio on Metal4
=====================  ============================================  ==================
``caulk_zf``           ``g_bank[3].sram/sram/A_BIST_ADDR[7]``        257
``caulk_zf_eco``       ``g_bank[3].sram/sram/A_BIST_ADDR[7]``        257
``caulk_zf_compact``   ``g_bank[0].sram/sram/A_BIST_ADDR[4]``        266
``caulk_zf_lp``        ``g_bank[2].sram/sram/B_BIST_ADDR[6]``        260
=====================  ============================================  ==================

check_antennas and sign-off's antenna check passed these nets. Both take
the SRAM pin's gate area from the macro's LEF (0.20 um2 on
``A_BIST_ADDR[7]``) but not the macro's own metal, which the LEF gives as
``ANTENNAMAXAREACAR 81.1`` on Metal2, 41% of the limit. The fix puts an
``sg13g2_antennanp`` beside every SRAM signal input and beside every gate
that an SRAM drives (Caulk-ZF floorplan, section 11), and adds the own
check ``make antenna-check`` (doc/verification.rst section 7).

2 Runs
======

All runs built 1.0, the compact and the low-power level side by side
from the same synthesis and clock tree inputs (1.0 on cores 0 to 7 with 8
threads, the others with 7 threads on any core), on working copies
between commits 59aba95 and the commit that records them.

- r80: 1,568 diodes placed after the clock tree, at global route, and
  legalized. On the placed 1.0 block the diodes moved 24 um on average and
  46 um at most, since the rows beside the pin edges are full. The
  compact stopped at the routing gate (setup -0.769 ns on routed
  estimates, FLW-0071), after the legalization that followed the repair
  had moved a cell 174 um.
- r81: the diodes placed ahead of global placement. Legal placement
  stopped at all three levels (DPL-0033), where repair had sized a FIRM
  sliced register (``g_bank[6].bank_ctrl/rd_q[15]``, to sg13g2_sdfrbpq_2)
  into a diode beside it.
- r82: the diodes FIRM in the free site nearest their pin, clear of the
  widest size of each FIRM neighbour. Global route stopped at the reach
  check at all three levels (FLW-0091): the repairs of placement and of
  the tree had split 203, 178 and 202 SRAM input nets, whose new diodes
  found free sites only 105 to 153 um away.
- r83: a split net takes the diode left on the driver's side beside its
  pin. 1.0 met the routing gate (+0.11 ns). The low-power level (-0.63
  ns, ``refit/cot_unit/acc[17]``) and the compact (-0.92 ns,
  ``refit/z0_unit/acc[3]``) did not: the setup repair at global route had
  strung 44 ``rebuffer`` cells at one spot on each refit path, which
  legalization spread out.
- r84: the chains removed inside the incremental global route. The
  repair after it grew to 48 GB in both derivative lanes, and the kernel
  ended them.
- r85: the chains removed after the incremental route ends, then a full
  global route and a repair by sizing, pin swaps and cloning
  (``ROUTE_CHAIN_REMOVAL = 1``, the compact and the low-power level).
  Results in section 3.

3 Results of r85
================

Setup slack on routed estimates at the end of the global route stage
(routing gate -0.2 ns):

=====================  ===========  ===========
Level                  r83          r85
=====================  ===========  ===========
``caulk_zf``           +0.11 ns     +0.11 ns
``caulk_zf_compact``   -0.92 ns     +0.03 ns
``caulk_zf_lp``        -0.63 ns     +0.08 ns
=====================  ===========  ===========

r85 then built each level to GDS and its views on the same cores. At the
routed ECO stage (5_3_eco) the diodes needed no change, and the reach
check passed at every stage. The 1.1 ECO ran on r85's 1.0 block (cores 4
to 7, 8 threads, as in ``make signoff``).

The flow's final report and the own checks on r85's layouts:

=====================  ==========  ==========  ===========  ==================  ===========
Level                  Setup       Hold        Diodes       ``clk`` skew, slow  Utilization
=====================  ==========  ==========  ===========  ==================  ===========
``caulk_zf``           +0.32 ns    +0.05 ns    1,544        0.374 ns            64.6%
``caulk_zf_compact``   +0.09 ns    +0.04 ns    1,546        0.402 ns            72.8%
``caulk_zf_lp``        +0.19 ns    +0.02 ns    1,553        0.452 ns (miss)     65.1%
=====================  ==========  ==========  ===========  ==================  ===========

4 Strict antenna check
======================

``make antenna-check`` (``tests/antenna/strict_antenna.py``) ran on each
final GDS, with 4 or 7 threads, in 18 to 19 minutes and under 3 GB:

=====================  ==========  ============================  =========
Level                  Minutes     Gates over 200 (up to 220)    Verdict
=====================  ==========  ============================  =========
``caulk_zf``           18.6        0 (0)                         PASS
``caulk_zf_compact``   19.0        0 (0)                         PASS
``caulk_zf_lp``        17.9        0 (0)                         PASS
``caulk_zf_eco``       17.5        0 (0)                         PASS
=====================  ==========  ============================  =========

Three further runs show that the check reads the macros' own gates and
metal. The probe layouts (``make antenna-probe``) failed and passed as
they must (Metal1 ratio 2,979 on the bad one). A copy of the deck with
the Metal bar set to 50, run on the SRAM's own GDS, flagged 44 gates
inside the macro, the highest at 82.8 on Metal2, against the LEF's
``ANTENNAMAXAREACAR`` of 81.1. The final 1.0 GDS with all 1,574 instances
of ``sg13g2_antennanp`` removed passed the check, with 6 logic gates
between 200 and 220 (up to 218.6 on Metal4) listed as standing; a copy
of the deck with the bar set to 100 found 102 gates inside the macros
over 100 there, the highest at 127.0. So the SRAM input nets of r85's
layouts stay well below the limit even without their diodes, and that
layout is no broken input for the check: the probe stands as its failing
case.

5 Own checks and sign-off
=========================

``signoff run signoff/NAME.toml --record`` ran on each build (1.0 with 4
threads on cores 0 to 3, the derivatives with 7), beside the 1.1 ECO and
the antenna checks. The compact's and the low-power level's runs passed
29 checks (DRC with the kit's extra rules in 79 and 86 minutes, LVS,
antenna, slack, power among them) and failed ``rebuilt`` alone, since
the committed views were those of the earlier layouts. Their figures
went into runs/signoff.csv:

=====================  ===============  ===============  ===============
Figure                 Compact (was)    Low-power (was)  Unit
=====================  ===============  ===============  ===============
Setup slack            0.248 (0.704)    0.398 (0.341)    ns
Hold slack             0.036 (0.054)    0.021 (0.054)    ns
Power, typical         49.48 (49.46)    35.80 (35.46)    mW
Cell area              942,481          956,904          um2
                       (935,523)        (943,376)
=====================  ===============  ===============  ===============

With r85's views copied into views/, ``signoff run --only rebuilt``
passed at 1.0, the compact and the low-power level. 1.0's recorded run
passed 29 checks and failed ``rebuilt`` alone, as at the others: setup
+0.747 ns (0.497 as released), hold +0.046 ns (0.062), 49.44 mW (49.25),
cell area 947,514 um2 (935,098). 1.1's ECO reached its GDS, which keeps
all 1,544 diodes and passed the antenna check. Its views are committed
(``--only rebuilt`` passes), and its recorded sign-off run had passed 11
checks and failed ``rebuilt``, before the views were copied, when this
record was committed.

The own checks of ``make checks`` ran one by one on each final database
(the antenna check as in section 4). All passed at 1.0 and at the
compact. At the low-power level the clock check failed: ``clk`` skew
0.452, 0.288 and 0.191 ns at slow, typical and fast against the budgets
of 0.39, 0.25 and 0.17 ns (0.365, 0.198 and 0.124 ns as released). The
flow's clock diagnosis puts the latest sinks in the layer table's gated
word registers (3.296 ns at slow) and the earliest in its word select
registers and the peak search's column registers (2.844 ns).

6 Not run
=========

The 150 MHz grade and revision 1.2 were not rebuilt, so the new steps,
which they do not enter, were not seen to leave their layouts unchanged,
and the antenna check was not run on them. The layouts of commit 59aba95
were not rebuilt either, so the faults of section 1 were not reproduced
here.

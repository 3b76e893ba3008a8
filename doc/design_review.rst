.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

==========================================
Caulk-ZF design review
==========================================

1 Review of the plan
====================

The plan was read against the requirements alone, and each fault below was
shown by a concrete failing case. The plan was then changed as the fix
column says. The last column names the testbench run (``+test=NAME``) or
the layout run that covers the case. The state of each row is given in
section 9.

The findings of the first review are given in the table below.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
R1    A write-back forwarded a stale word         high      ``wb1`` and ``wb2`` hold every port A       ``reuse``, ``workload``
      matched by address alone. A slot freed                write of the last two cycles with a valid
      and reused could show a phantom peak                  bit, clears included, and forwarding
      from the previous track.                              takes the newest valid match
R2    Latency at 4 lanes came to 296 cycles.      high      Radix-4 dividers and one residual           ``lone``
                                                            multiplier per superlayer. Budgets for
                                                            both lane counts (190 and 254)
R3    An empty histogram divided 0 by 0 in the    medium    Fixed result with ``count`` 0 and no        ``malformed``
      centroid.                                             division started
R4    Resets corrupted the register port          high      Held words without reset, a request that    ``resets``
      crossing: cleared held words, a read                  has not been acknowledged is performed
      completed with cleared data, a repeated               once after the resets
      write.
R5    A refit quotient out of range wrapped       high      Guard bits on the quotients, out of range   ``range``
      with ``fit_ok`` high.                                 gives the centroid with ``fit_ok`` 0
R6    A registered ``res_ready`` made a result    medium    ``res_ready`` enables the output hold       ``backpressure``
      leave twice.                                          directly, and the track input has a
                                                            two-entry skid buffer
R7    The centre zone could not hold its logic    high      Centre widened to 680 um, zones sized from  placed run, density map
      at 80% local density.                                 module areas at 60% at most
R8    Per-zone reset synchronizers released       high      One synchronizer at the west entry and      ``resets``, gate-level runs
      zones on different cycles, so the                     registered distribution of equal depth      from random start states
      initial clear skipped words.
R9    At 4 lanes one write-back register set      medium    Each bank keeps its own ``rd_q``, ``wb1``,  slice check after routing
      had no site within 5 um of both banks.                ``wb2``, compare, mux and OR
====  ==========================================  ========  ==========================================  ==============================

2 Second review
===============

A second reading of the plan found the cases below.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
S1    ``cfg_rst_n`` cleared the clk-side          high      Each side's handshake flip-flops are reset  ``resets``
      handshake asynchronously just before a                by their own domain only. The internal
      layer-table write, so some bits of the                request falls through the synchronizer,
      word could take the new value.                        so a write completes or never starts
S2    ``rst_n`` alone withdrew ``cfg_ack``. A     high      ``cfg_ack`` is cleared only by              ``resets``
      request still held high was performed                 ``cfg_rst_n``. The internal request drops
      again, and its acknowledge answered the               once its acknowledge has crossed back, so
      next request with stale data.                         no acknowledged transfer restarts
S3    After a reset in mid-track, a held hit      medium    The 2D finder is reset with ``rst_n`` and   ``resets``
      beat was parsed as a header.                          the first beat after reset is a header
                                                            (integration rule)
S4    Reset distribution stages in scan chains    high      The test-mode bypass sits after the last    scan shift simulation
      reset their zones during shift.                       distribution stage of each zone, so the
                                                            reset pin drives every zone in test mode
====  ==========================================  ========  ==========================================  ==============================

3 Findings during the work
==========================

The cases below were found while the design was built and tested.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
W1    A read or write that the clk side had       high      The front end takes an internal             ``reset_sweep``
      performed just before ``rst_n`` was                   acknowledge only while a synchronizer of
      acknowledged during the reset, with data              ``rst_n`` on ``cfg_clk`` shows ``clk`` out
      from before it, and a write was lost.                 of reset, so the transfer is performed
                                                            again after the reset
W2    The refit was 17,000 cells against an       medium    One pipelined multiplier walks the hits,    ``lone`` (220 cycles),
      estimate of 5,200, which put the block                and two sequential dividers share one       run r01
      far over its size.                                    adder each. The solved fit takes 60
                                                            cycles, and the lone-track latency budget
                                                            still holds at 8 lanes (215 planned) and
                                                            at 4 lanes (279 planned, 282 measured)
W3    A register read through the layer table     high      The table registers a one-hot word select   runs r06, r07 and r08
      missed setup by 1.3 to 1.4 ns after                   a cycle ahead of each access and reads
      routing: the decode, the 64-word read                 its word by AND-OR into a register beside
      multiplexer spread over the table and the             the words. The register port takes the
      way back shared one cycle                             word a cycle later (6 ``clk`` cycles a
                                                            transfer)
W4    Routed slews of 1 to 1.4 ns on              high      The flow repairs to 0.75 ns of slew and     run r08
      single-drive cells, which the estimates               estimates each corner with its own wire
      had passed, cost up to 1 ns a path. The               capacitance (12% up at slow, 12% down at
      Liberty limit is 2.5 ns at slow                       fast), as the extraction corners have it
W5    After the first layer table write,          low       A table write keeps the unit's own read     four-state simulation
      ``cfg_rdata`` carried the table's read                data (zero), and only a table read takes    (``make xcheck-sim``)
      word, never loaded since reset (unknown               the table's word
      in a four-state simulation)
W6    One leaf buffer of a gated lane clock       medium    The ECO stage sizes up every clock leaf     run r09
      gave 159 ps of clock-pin slew at typical,             buffer whose sinks pass 180 ps at slow
      against sign-off's 150 ps (run r08)
W7    The clock check's limits (``clk`` skew      medium    Skew and insertion budgets derived in the   clock check in ``make checks``,
      0.80 ns, insertion 3.80 ns at slow) were              specification (section 9.2) from the path   runs r10 (fails), r12
      not derived. Against the margins of r10's             margins and the chip's residual; the clock
      paths, 0.507 ns of skew leaves a path                 check holds the tree to them
      between the earliest and latest sinks
      less than its 0.49 ns
W8    The clock balance took the latest group     medium    The target stays that of the first round,   runs r11, r12
      as its target afresh each round and gave              and each group gets the nearest whole
      each early group at least one buffer, so              number of buffers
      the target rose 0.26 ns in ten rounds and
      39 groups stayed early (r10)
W9    The tree builder hung sinks on nets that    medium    Such sinks move to a leaf with room, or     runs r11, r12
      also drive the next level, a buffer                   to a buffer of their own; early leaves get
      early: the earliest sinks of r10                      buffers ahead of them
W10   The chip cannot balance about 15% of the    high      The flow repairs hold on the ``clk`` ports  clock check (port lines),
      block's insertion (derate on both                     against minimum delays 0.25 ns lower; the   runs r10 (fails), r12
      uncommon clock paths, tracking across                 clock check measures the port slack
      corners). r10's port hold slack at fast,              against 15% of the insertion
      0.12 ns, was below that 0.21 ns
W11   r09's clone was moved to another commit     low       The sign-off builds are made from a clone   runs r12, r13
      while detailed routing ran, so the cited              that stays at one commit for the whole
      run did not rest on one commit                        run
====  ==========================================  ========  ==========================================  ==============================

4 Review of revision 1.1
========================

The plan of revision 1.1 (specification section 10) was read against the
requirements, the plan and the 1.0 interface specification, across
operation, limits and mode changes, and budgets and method. Each fault
below was shown by a failing case, and the plan was changed as the fix
column says. Rows E6 and on were found during the work. Bench runs of
revision 1.1 are those of the sign-off command at the level
``caulk_zf_eco``, on the patched RTL.

The findings are given in the table below.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
E1    The final 1.0 database is filled, so new    high      Fill is removed first and placed again at   ECO sign-off: ``frozen``
      cells locked out of every 1.0 site find               the end. The exceptions are the swept       and ``goals`` (run r17)
      no free site, and the fill, refill and                cells by name and the new sinks, and the
      repair cells are only known after the                 goals are ceilings set from the patch
      run, so the frozen list could not be                  (specification 10.3, 10.4)
      written before it.
E2    ``accept`` was defined at an internal       medium    ``accept`` is fixed where ``res_valid``     ``backpressure`` of revision
      edge. With ``min_count`` 0, a count-2                 rises and held while waiting. A result      1.1, checked with the window
      result held by ``res_ready`` low and                  rising after the write's ``cfg_ack`` uses
      ``min_count`` 3 written before the                    the new value, one that rose before its
      transfer, the port and the flip-flop                  ``cfg_req`` the old, one in between either
      disagree.                                             (interface 4.3)
E3    The new flip-flops copied from the          medium    Each hangs on a 1.0 leaf with a free slot   clock check of the ECO level
      netlist hang on the root net ``clk`` at               and an arrival inside the block's spread,   (skew, insertion, port share
      about 0 ns against leaves at about 3 ns.              placed beside its sinks (specification      with ``res_data[48]``), r17
                                                            10.2)
E4    One specification described two signed-     low       The interface specification gives both      bench of each level against
      off blocks that differ (``ID``, bit 48).              revisions with a revision table (interface  its revision
                                                            1.1)
E5    A threshold in ``CONTROL`` was cleared by   low       ``MIN_COUNT`` has its own address, 0x006    ``registers`` of revision 1.1
      every pause or counter clear, giving
      ``accept`` 1 to every later result.
E6    The cone trace stopped at the synthesis     high      The trace follows buffers forward from      ECO sign-off: ``equiv``
      buffer between ``accept`` and                         each new flip-flop to the ports             (run r17)
      ``res_data[48]``, so the port kept its
      tie cell (run r16, seen in the log).
E7    The flow's constraints leave ``scan_en``    low       The repair stage judges the paths through   run r16
      free, and its paths show -0.52 ns on the              new cells only; scan timing is judged by
      patched block as on 1.0 (-0.55 ns in                  sign-off in the shift mode
      1.0's final log), so a repair that judged
      the whole block ran and rerouted 173
      nets for nothing.
E8    At another draw (``--seed 3``) the mutant   medium    Better tests in the revision 1.1 bench      mutants at ``--seed 3``
      check caught 21 of 30 of the 1.0 logic's              (verification section 6)
      mutants on the patched RTL, below the 26
      needed. The default draw holds no mutant
      of the new logic.
====  ==========================================  ========  ==========================================  ==============================

5 Review of the speed grade
===========================

The plan of the 150 MHz grade (specification section 11) and its limits
were read against the requirements, the plan and the measured paths of
the released block, across operation, limits and mode changes, and
budgets. The grade was first planned at 160 MHz. Each fault below was
shown by a failing case, and the plan was changed as the fix column says,
which moved the grade to 150 MHz. Row G6 was found on the released 1.1
block, and rows G7 to G9 in the grade's runs.

The findings are given in the table below.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
G1    At 160 MHz (6.25 ns), the clock first       high      The grade runs at 6.66 ns, where the SRAM   clock check of the routed
      planned, the SRAM read's ideal margin fell            read keeps 0.70 ns. Budgets are derived by  grade against its budgets,
      from 1.341 to 0.29 ns, so the rule of                 kind of path: the SRAM read's skew locally  clock diagnosis of the grade
      specification 9.2 gave 0.19, 0.12 and                 between each ``B_CLK`` and its ``rd_q``     at slow
      0.08 ns of skew against the 1.0 tree's                slice, the global skew over the register
      0.333, 0.202 and 0.136 ns. Register paths             clock pins, and register paths closed to
      closed to 0 ns of ideal margin gave a                 0.45 ns of ideal margin (specification
      negative skew budget.                                 11.4)
G2    At 160 MHz, with 2.48 ns of input delay,    high      At 6.66 ns with 2.65 ns the path keeps      port share in the clock check
      ``trk_valid`` kept +0.37 ns against the               +0.61 ns, and the insertion is held to      of the routed grade, sign-off
      port share of 0.45 ns (15% of the 3.00 ns             3.20 ns at slow (share 0.48 ns). The port   slack of the port paths
      insertion).                                           delay keeps the 137 MHz share of the
                                                            period. Keeping 2.9 ns was not taken,
                                                            because a chip clocked at 150 MHz budgets
                                                            both abutting blocks the same share
G3    Cell area 10% above that of 1.0 starts the  medium    The grade's starting utilization is its     floorplan and final target
      grade at 55% or more in the same outline,             own target, 53% within 2, set from its      checks of the grade,
      outside the floorplan check's 52% within              first synthesis with the fixed outline as   congestion map at global route
      2, and 15% more ends near 70.5% after                 the reason. Delay mapping only in the       in the run record
      routing, over the final check's 70%.                  units whose paths need it, area mapping
                                                            elsewhere, congestion read at global route
                                                            (specification 11.5)
G4    The cell setting of 62,000 lets the size    low       None. The setting is twice the block's      size check, count at first
      check pass up to 93,000 synthesized cells             first estimate, as for 137 MHz, because     synthesis (run r23)
      against about 49,000 expected.                        synthesis settings alone can move the
                                                            count by half. The grade's count at first
                                                            synthesis is given in specification 11.5
G5    The plan put the SRAM's limit on the clock  low       The ceiling is given as about 165 MHz with  none needed, the specification
      too high. The read's ideal margin is zero             the 0.10 ns reserve (specification 11.6)    gives the derivation
      at 5.96 ns (168 MHz) and -0.08 ns at
      170 MHz.
G6    The flow's constraints bound ``test_mode``  medium    The grade bounds both pins at 30 ns, the    placed timing of run r23,
      and ``scan_en`` to one ``clk`` period, and            rest of one 40 ns shift period after the    sign-off of the grade
      1.0's final log shows those paths at                  scan ports' 10 ns budget (specification
      -0.55 ns, though no sign-off mode times               11.2). Repair stays on the func paths, and
      them at the functional clock. At 6.66 ns              the 137 MHz levels keep their bound
      repair would spend area on the scan
      enable's fanout.
G7    On the grade's first routed block (run      high      The grade's flow repairs setup on the       port share in the clock check
      r30) ``trk_valid`` kept 0.366 ns of setup,            stream ports against maximum delays         of the routed grade
      against the port share of 0.45 ns, with               0.48 ns above 2.65 ns, the share at the
      its capture register 0.32 ns ahead of the             3.20 ns insertion budget, as 1.0 does for
      mean arrival. The 1.0 flow repairs only               hold (specification 11.4). Sign-off's
      hold at the ports against the share.                  modes keep 2.65 ns
G8    ORFS's ABC scripts leave the delay target   medium    Delay mapping is the choice of script by    placed timing of runs r23 to
      unused (the same netlist at 6.21 and                  unit, and the record gives each attempt     r28 (runs/grade_r22_r29.rst)
      5.1 ns), and the refit's dividers mapped              with its placed slack (specification
      for delay came out 0.57 ns slower after               11.5)
      placement (run r28).
G9    Placement repair to the 0.45 ns margin      medium    The grade's placement removes the repair's  placed timing of run r27
      strung 40 buffers in a row on a divider               chained buffers and repairs again by
      path and left it at -0.599 ns (run r24).              sizing (specification 11.5)
====  ==========================================  ========  ==========================================  ==============================

6 Review of the compact derivative
==================================

The plan of the compact derivative (specification section 12) and its
limits were read against the requirements, the plan and the measured
floorplan, clock and routing figures of the released block, across
budgets, limits and mode changes, and operation. Each fault below was
shown by a failing case, and the plan was changed as the fix column says.
The outline was kept. Rows C4 to C8 were found in the compact's runs.

The findings are given in the table below.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
C1    The compact could not be placed with 1.0's  high      Zones budgeted after scan against all free  first global placement of the
      settings, and the spill was under-sized.              rows, and 120,000 to 140,000 um² leaves     compact with its density and
      Snapped to rows, the core is 2,816.64 x               the centre. The placer's density and        zone densities (runs r36 and
      684.18 um and the band 389.34 um. The                 padding are derived from the whole core     r37, placed zone densities of
      centre's units fill 78.5% of its 655,300              (specification 12.3 and 12.4)               r40), floorplan target check
      um² of free rows before scan, and a spill                                                         (``make compact-check-targets``)
      of 80,000 to 100,000 um² leaves it at 73
      to 77% after scan. The movable cells after
      scan with the one-site padding need 0.665
      of the free rows, so placement at 1.0's
      density of 0.60 aborts (GPL-0302).
C2    Spilling the slot contexts lengthened the   high      The slot contexts stay whole in the centre  placed and routed timing of
      worst register paths. They run through the            between the vote sequencer and the refit.   the slot-select paths with
      combinational slot context read (vote                 The layer table (registered read before     their ideal margins (run r40),
      sequencer ``vs_slot`` to ``hit_z``, 0.470             the transform, written from the west        clock check against the
      ns of ideal margin, and refit slot select             register port) leaves the centre for the    compact's derived budgets
      to the context word). A spill 650 um from             band of column 1. The skew budget is        (``make compact-checks``)
      the vote sequencer adds a select and data             derived again from the compact's clock
      round trip of about 1,300 um, about 0.55              diagnosis by the rule of specification 9.2
      ns, so the margin falls below zero. The               (specification 12.8)
      spill had been chosen for the fewest paths
      into the lanes, which is not what binds.
C3    The utilization ceilings were derived from  low       Start at 59.6%. Ceilings of 75% after       floorplan and final target
      a core that the rows cannot give. The                 routing and 70% after placement (row C6),   checks on the compact
      unsnapped core height of 687.32 um gave               derived in specification 12.5 from the
      about 72% after routing. In the snapped               snapped core
      core, 1.1's routed area gives 72.5% and
      the grade's 73.5%, so a 72% ceiling fails
      at 1.1's growth.
C4    The layer table takes 176,000 um² after     medium    A placement region sized by its fill        runs r37 (region) and r40
      scan (146,248 um² before), not the 123,000            (0.55) covers the bands of columns 0 and 1  (zone report at the
      um² planned. That is 5% more than the                 and 208 um of the centre's band             floorplan, placed zone
      whole band of column 1 (167,438 um² of                (specification 12.3)                        densities)
      free rows), so it cannot stand in column 1
      alone.
C5    The placer keeps every other cell out of a  high      The region leaves a lane strip of 14 rows   runs r36 and r37 (global and
      region, and repair buffers join none. A               (52.92 um) along each macro row for the     legal placement)
      region over the whole band of columns 0               slices, the lanes and the repair buffers,
      and 1, lanes included, at a fill of 0.62,             at a fill of 0.55 (specification 12.3 and
      diverged (overflow 0.198) and left 488                12.4)
      cells that legal placement could not
      place, with west units pushed over the
      macro rows.
C6    The placed ceiling rested on 67.3% for      low       Ceiling after placement of 70%, derived in  floorplan target check
      1.0's placed area in this core. The placed            specification 12.5                          (``make compact-check-targets``)
      area of 1.0's release build (1,329,986
      um²) is 69.0% of it, so a 69% ceiling
      fails at 1.0's area.
C7    The region held through legal placement,    medium    The region is removed once global           placement and clock tree of
      which also keeps every other cell out of              placement ends, and legal placement, the    runs r39 and r40
      it. The buffers of the table's gated                  clock tree and repair treat the band like
      clocks and the repair buffers on its nets             any other (specification 12.3)
      could not be placed beside its cells, and
      legal placement failed on 102 cells (run
      r38).
C8    The compact's tree misses 1.0's skew        medium    Placement repairs the register paths to a   clock check of
      budgets: 0.415, 0.254 and 0.173 ns at                 0.55 ns ideal margin (specification         ``make compact-checks``
      slow, typical and fast against 0.39, 0.25             12.4). The skew budgets, 0.63, 0.39 and
      and 0.17 ns (run r40).                                0.26 ns, are derived from the compact's
                                                            own clock diagnosis by the rule of
                                                            specification 9.2 (specification 12.8)
====  ==========================================  ========  ==========================================  ==============================

7 Review of the low-power implementation
========================================

The plan of the low-power implementation (specification section 13) and
its locked power goal were read against the requirements, the plan, the
released RTL and the macro's Liberty, across operation, limits and mode
changes, and budgets. Rows L1 to L3 were each shown by a failing case,
and the plan was changed as the fix column says. The goal was derived
again before it was locked. Rows L4 and L5 were found in the work, and
rows L6 to L9 by reading the patch and the count check.

The findings are given in the table below.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
L1    The scan clear could not see the row that   high      The clear is decided from ``rd_q``'s zero   locked 1.1 bench on the
      it was meant to skip. In 1.1 it writes                test and written one edge later, two edges  patched RTL and netlists
      one edge after its read, when the row is              after its read as a vote's write is         (``workload``, ``reuse``);
      only on ``B_DOUT``. A zero test on the                (``scan_valid``, ``scan_addr``,             count check with each
      merged word drops every clear. One on                 ``wr_scan_q``). The initial clear keeps     suppression off and with the
      ``rd_q`` decides the clear of row 10 by               1.1's timing and writes every word. The     clear decided one edge early
      row 9, so the first non-zero row after a              added registers join the slices             (verification 11.2)
      zero row stays set and the slot's next                (specification 13.4)
      use finds stale bits. A test of
      ``B_DOUT`` leaves under 1 ns at slow for
      a 16-input OR after the pin.
L2    Sign-off charges the macros' tied enables   high      The split is counted as sign-off counts     r41's split by group and by
      as independent pins, so the goal rested on            it, and the goal is locked at 42.4 mW.      unit (specification 13.2);
      the wrong split. ``A_MEN`` and ``A_WEN``              The macro power by access count is given    sign-off's power check on the
      are one net, and a write duty d is                    beside sign-off's figure (specification     low-power block
      charged as d². The macros of 1.1 come to              13.3)
      about 12.8 mW, not 21.2 mW, and the
      suppression saves about 5.2 mW as
      sign-off counts, which left the first
      forecast 0.05 mW inside a goal of
      42.0 mW.
L3    A mutant of the new enables that changes    medium    Sign-off's mutant check runs on the         mutants on the patched RTL at
      nothing at the ports cannot be caught by              patched RTL from the first patch. A         the default draw (verification
      the locked bench, and a check that counts             survivor is listed with its reason and the  11.3); count check with each
      macro accesses cannot see the gating. An              own check that detects it, and neither the  gate enable stuck at 1
      enable stuck at "write" or a gate enable              design nor the draw is changed. The count
      stuck at 1 leaves every port as in 1.1,               check also counts each gate's clock edges
      and 1.1's draw stood at 30 of 30 and 17
      of 20 against bars of 26 and 14.
L4    At the default draw the patched RTL keeps   medium    Each survivor is listed with its mutation   mutants on the patched RTL
      seven survivors, 26 of 30 and 17 of 20,               and reason (verification 11.3). The count   (commit 6ea2593); count check
      exactly at the bar of 26. Mutant 20                   check fails on mutants 20 and 6. Design,    on copies of the patched RTL
      (``scan_active`` stuck at 1) lies in the              testbench and draw are unchanged            with mutants 20 and 6
      new logic and changes no port. Mutants 6
      and 13 lie in registers that the patch
      moved to a gated clock.
L5    The clock tree stage added about 1,930      high      The peak search's gate is cloned per zone,  r47 and the trials of r48
      leaf trim buffers on the low-power                    the balance at both corners no longer       (runs/lowpower_r46_r50.rst);
      netlist, against 104 on 1.0, about 6 mW               holds groups under the fast target,         clock check of the level
      at 3.3 uW each, because the leaves spread             swapped leaf cells are checked again after
      from 2.9 to 3.2 ns at slow. The late                  each put-back, and the trim window is
      leaves were the peak search gate's,                   0.10 ns (specification 13.8): 384 trim
      620 um of wire from their driver.                     buffers
L6    The netlist half of the count check has     low       A netlist of r49 with the centre clone's    count check on that broken
      not been seen to fail. Every broken input             ``GATE`` moved to its ``SCE`` net failed    netlist (run r49)
      was run on the RTL, and the netlist half              with "peak_centre: 0 edges, expected 3264"
      has its own probes (escaped macro and gate
      names), cell models and gate list.
L7    The memory checks of the count check run    low       None. The rules act on each write alone,    count check (``workload``)
      on the workload alone. Each left-out write            from the bank's own registers, and the
      is checked against the stored word, and               workload reuses each slot 12 times with
      the contents against 1.1's, only with                 votes and scans interleaved
      ``res_ready`` high and no gaps. In the
      other runs a wrongly dropped write shows
      only where it changes a result, and a
      stale bit that moves neither the peak,
      its neighbourhood nor the tie order
      changes none.
L8    The edge figures of the five new gates      low       None. Specification 13.5 relates the        count check
      are the counts that the low-power RTL                 figures to each unit's activity (the peak
      gave (``rtl:N``). The count check holds               search's 68 edges a scan)
      every netlist and later RTL to them, but
      not each enable to its unit's idle time,
      so an enable that was wider than needed
      when the figure was taken passes.
L9    The patch gates 1,345 flip-flops, not the   low       None. A bank is busy for 59 to 61% of the   sign-off's power check on the
      2,000 planned, and leaves the bank                    workload, so a gate there saves at most     low-power block
      controllers (768 flip-flops, 4.82 mW, the             about 1.2 mW, and the five gates give
      largest share) on the free clock, though              about 4.1 mW against the 2 mW planned
      the plan named them.                                  (specification 13.5)
====  ==========================================  ========  ==========================================  ==============================

8 Review of the memory self-test
================================

The plan of revision 1.2 (specification section 14) was read against the
requirements, the low-power implementation's RTL, the macro's Liberty and
its datasheet, across the self-test's operation, resets, clocks and
floorplan. Rows M1 to M5 were each shown by a failing case, and the plan
was changed as the fix column says. Rows M6 to M10 were found in the
work: M6 while writing the bench, M7 to M9 in the flow and M10 in the
RTL. Rows M11 and M12 were found after the level's first routed build,
each shown by a failing case on its RTL or netlist, and row M13 in the
layout of their mend.

The findings are given in the table below.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
M1    The compare could read a register whose     high      Every register that the test reads or       bench: a test that begins with
      clock is gated off during the test. With              drives is clocked while it runs             ``rd_q`` holding another word
      the bank controllers gated outside votes              (specification 14.7). ``rd_q`` and          than the first expected one;
      and scans, ``rd_q`` would hold its last               ``trk_ready`` stay on ``clk``, and the      count check with the
      word in a test: every checkerboard read               test's own gate opens with the start        self-test's gate at zero edges
      and the 512 r1 reads of the solid                                                                 in the workload
      background would fail on a good bank
      (1,792 fails, mask 0xFF), and a stuck-at
      1 bit that only an r0 read catches would
      hide. A gated ``trk_ready`` could not
      fall on a start until a beat opened its
      gate, and that beat would be taken
M2    A reset in mid-test broke the macro's       medium    The operation enables clear at once with    bench: ``rst_n`` alone in
      ``BIST_EN`` rule, and an assertion                    ``rst_n``. ``BIST_EN`` falls through two    mid-test at its minimum length
      disabled in reset would miss it. With an              unreset registers on ``clk``, on the        with the assertion active,
      operation in every cycle, ``rst_n``                   second edge of the reset. ``rst_n`` lasts   then the workload; RTL and
      clearing ``BIST_EN`` asynchronously                   8 ``clk`` cycles at least with the clock    netlists
      switches the multiplexer in the cycle                 running. The assertion stays active
      after an operation                                    through resets (specification 14.5)
M3    The result read-out crossed the block in    medium    ``czf_mbist`` in the centre; one read-out   placed and routed timing of
      one cycle. Bank 7's result registers sit              stage per bank column chooses one of its    the read-out paths at slow;
      2,400 to 2,900 um from the register read              two banks, a second stage at the centre,    bench reads of every bank's
      multiplexer in the west, 2.2 to 2.6 times             and the acknowledge comes later             result registers
      the 1,100 um of section 9, for 328 bits               (specification 14.4)
M4    The coverage statement left out each        low       The specification lists the functional      specification 14.9;
      macro's functional input stage. A                     inputs, their multiplexer legs and their    integration notes 13.2; the
      functional ``A_WEN`` leg of bank 3 stuck              hold delay cells as not tested, and the     bench's workload run on the
      at 0 passes the test, which runs through              integration notes give a functional         netlists
      ``A_BIST_*`` only, and scan does not                  sequence that covers them
      reach it
M5    The start bit broke the premise that a      low       The specification states the start bit's    bench: a start write cut by
      repeated register write is harmless. A                side effect and the outcome (ignored        ``cfg_rst_n`` before its
      start cut by ``cfg_rst_n`` before                     while the first test waits or runs,         acknowledge, with the request
      ``cfg_ack`` and repeated after the first              otherwise a second test whose result        still high after the reset
      test has ended runs a second test, which              stands), interface 8.5 and
      overwrites the result and closes the                  specification 14.6
      track input again
M6    The bench was to hold a 3x3 weight of 33    low       None possible. The peak is the first cell   bench ``+test=range
      or more, for the low-power release's                  of the most superlayers in column, then     +mbist=heavy`` with four tracks
      surviving centroid mutant. No track can:              bin order, so the four neighbours before    of weight 32; sign-off's mutant
      the four neighbours that come before the              it hold at most 3 each. The case holds      check on the 1.2 RTL
      peak in the tie order hold fewer                      the largest weight, 32 (verification
      superlayers than the peak, which caps                 12.3)
      the weight at 4 x 3 + 5 x 4 = 32
M7    With ``*_BIST_CLK`` on the net of           high      A macro with four clock pins takes a        runs r64 and r65; the
      ``*_CLK`` each macro has four clock pins              buffer of its own fed through a second      low-power level's tree stage
      on ``clk``. The clock tree stage hangs                buffer from the net above the nearest       on r57's placed database,
      the pins on a parent or a leaf of the                 full parent (``flow/cts.tcl``); the         equal to r57's byte for byte
      bank's slice registers with room, and                 released levels, with two pins, never
      none had room for four, so the stage                  reach it
      stopped (``FLW-0050``, bank 7)
M8    The self-test synthesizes to 4,275 cells,   medium    The size is counted and explained           runs r63 and r65; the floorplan
      twice the plan's estimate, and the level              (specification 14.11). The level keeps      and final target checks
      placed at 66.3% against 1.0's ceiling of              1.0's ceiling of 70% after routing, and
      65% after placement                                   its ceiling after placement is 67.5%,
                                                            derived from the low-power block's growth
                                                            (specification 14.12)
M9    One self-test gate for the centre. Its      medium    The self-test gate's clones split the       run r65 against the first tree
      405 centre registers spread over 1,150 um,            centre in a west and an east half           of r64
      and the read-out registers at the east                (``CLOCK_GATE_CENTRE_SPLIT``): 855 trim
      end came 0.15 ns late, which drew the                 buffers, skew at the tree 0.216 and
      leaf trim's target to 3.165 ns: 2,002                 0.163 ns at slow and fast
      trim buffers, skew at the tree 0.260 and
      0.181 ns at slow and fast, over the
      0.17 ns budget at fast
M10   The bank result registers could not be      low       The specification gives the clear on        bench ``+test=registers
      cleared on edge B, since no path from the             B+2, before the first read, and the         +mbist=registers``
      centre reaches the banks in the cycle                 one-cycle longer result read only after a
      before it, and a result read that is                  start (interface 8.3, specification 14.3
      longer than other reads would change the              and 14.4)
      timing of revision 1.1 at an address
      that 1.1 answers with zero
M11   A start made while the stream was paused    high      While a start waits, ``trk_ready`` within   bench ``+test=backpressure
      within a track never began. The cut                   a track follows the flow control with       +mbist=flight,pause``: a start
      track held its slot, ``CONTROL.enable``               ``CONTROL.enable`` taken as 1, so the       after a pause within a track,
      0 kept the rest of it out, and the test               track is finished, gives its result and     ``MBIST_STATUS`` read every
      waited for every slot to be free, so                  the test begins (interface 8.4,             1,000 cycles with a limit;
      ``MBIST_STATUS`` read busy for good and               specification 14.6)                         RTL and both netlists
      the sequence of interface 8.1 never
      ended
M12   ``rst_n`` reached the register port's       medium    Only ``cfg_ack`` takes that output.         own reset capture check
      ``cfg_clk`` flip-flops as data. The                   ``cfg_rdata`` loads on the synchronized     (``make mbist-reset-check``) on
      synchronizer that shows the ``clk``                   acknowledge and the internal request is     the netlist; bench
      domain out of reset is cleared                        dropped one edge after ``cfg_ack``          ``+test=resets
      asynchronously by ``rst_n``, and its                  (interface 5.1). The released levels keep   +mbist=resets,capture``: a read
      output enabled 34 flip-flops (the clear               the hazard, stated in the integration       with ``rst_n`` swept around the
      of the internal request, ``cfg_ack`` and              notes (section 6)                           edge that takes its
      ``cfg_rdata``), so a fall near a                                                                  acknowledge
      ``cfg_clk`` edge could split them: an
      acknowledge with the request still held,
      which answers the next request with the
      held one's result, or a mixed read word
M13   The layout of the mended RTL missed 1.0's   medium    The routed ECO stage trims single           own clock check of runs r69
      skew budgets at slow and fast (0.451 and              branches after the tap balance: a leaf      and r70
      0.172 ns). The tree's trim, set on                    outside the window of the most sinks loses
      placement estimates, left one slot                    its nearest trim buffer or gains one
      word's gate 0.05 to 0.09 ns after every               (specification 14.13)
      other sink and bank 3's macro pins 2 ps
      over the fast budget
====  ==========================================  ========  ==========================================  ==============================

9 State
=======

The state of each row is given in the table below. Bench runs are those
of the sign-off command on the RTL at commit aa3fd16 or later.

====  ==============================================================================
No    State
====  ==============================================================================
R1    ``reuse`` and ``workload`` pass, every result exact
R2    ``lone`` passes at 220 cycles (8 lanes). At 4 lanes, 282 cycles in a scratch
      build, which the bench cannot select (run r02)
R3    ``malformed`` passes, including the zero-hit and all-outside tracks
R4    ``resets`` and ``reset_sweep`` pass
R5    ``range`` passes, quotients just inside and outside the range
R6    ``backpressure`` passes, each result checked once
R7    placed run r04: zone densities 47% to 57%. Routed runs r05 to r09: the
      centre and the mouths of the macro rows had no overflow. The first routing pass
      overflowed in the band of columns 0 and 1, where the layer table was
      placed, and the router cleared it
R8    ``resets`` passes on RTL. Sign-off's gate-level runs, on the synthesized
      and the final netlist from random start states and from all ones,
      passed 24 of 24 in runs r05, r08 and r09
R9    not built (the block has 8 lanes). Each bank keeps its own write-back
      registers at both lane counts. The slice check after routing passes in
      run r09: all 872 registers on their sites, site list equal to the
      reference
S1    ``reset_sweep`` passes, with ``cfg_rst_n`` in every phase of a write
S2    ``resets`` and ``reset_sweep`` pass, ``cfg_req`` held across ``rst_n``
S3    ``resets`` passes with the sender reset and a header first. The rule is in
      the integration notes
S4    fixed in the RTL (bypass after the last distribution stage). The scan shift
      simulation (``make scan-sim``) passes on the placed netlist of r04 and fails
      on a copy whose column 0/1 zone takes its reset from a distribution stage
W1    ``reset_sweep`` passes. It failed before the fix
W2    run r01 and ``lone``
W3    fixed in commit 02ca090. Setup +0.809 ns in r08 and +0.507 ns in r09, with
      the worst clk endpoints in the refit (r09)
W4    on r06's database the flow's routed timing equalled sign-off's (r07).
      Setup passes in r08 and r09
W5    the four-state simulation fails on r08's netlist and passes on r09's
W6    run r09: 118 ps at typical
W7    r10's routed block fails the derived limits (runs/clock_tree.rst section 4).
      r12 passes: skew 0.333, 0.202 and 0.136 ns, latest arrival 3.00, 1.90 and
      1.27 ns at slow, typical and fast
W8    r11: four rounds, no group early, 380 buffers against 730, the mean
      insertion at placement 0.30 ns lower
W9    r11: 29 sinks moved, the earliest sink 0.07 ns later at placement, skew at
      placement 0.325 to 0.204 ns at slow
W10   r11 at global route: port hold slack at fast 0.39 ns. r12: 0.376 ns at fast
      against 0.191 ns, 0.854 ns at slow against 0.450 ns
W11   r12 was built in a clone that stayed at commit 06c140e for the whole run, and
      r13, the release build, in one that stayed at 4395ba6
E1    r17: ``frozen`` passes with the 31 removed cells and the 4 new sinks as the
      only exceptions, ``goals`` passes (118 cells added of 174, 31 removed of 31,
      none resized or moved, 341 nets rerouted of 450). r18 repeats it
E2    ``backpressure`` of revision 1.1 passes, with results rising before, inside
      and after the window; the ``accept`` enable held on was caught by it
E3    r17: the clock check of the ECO level passes, ``clk`` skew 0.333 / 0.201 /
      0.135 ns, port hold at ``res_data[48]`` 0.265 ns at fast against 0.191 ns
E4    the bench of each level passes against its own revision (r17, r18)
E5    ``registers`` of revision 1.1 passes; a copy in which ``CONTROL`` writes load
      ``min_count`` failed 6 of the 12 runs
E6    r17: ``equiv`` passes, the tie cell of ``res_data[48]`` is among the removed
      cells
E7    r17: the repair stage found every new path met and routed nothing again
E8    seed 3: 25 of 30 after the better tests, the five survivors reasoned in
      doc/verification.rst section 8.2; the default draw passes. Open
G1    r31: the grade's clock check passes, register skew 0.339 / 0.202 / 0.124 ns
      against 0.35 / 0.22 / 0.15 ns, SRAM read skew at most 0.020 ns against
      0.60 ns, latest insertion 2.977 / 1.879 / 1.259 ns. The register paths'
      worst margin with ideal clocks is 0.534 ns at slow, over the 0.45 ns asked
      for; the clock diagnosis gives 0.512 ns for the worst register path
G2    r31: port setup slack 0.988 ns at ``trk_valid`` at slow against 0.447 ns, port
      hold slack 0.363 ns at fast against 0.189 ns, after the fix of G7
G3    r23's synthesis starts the grade at 53.1% against 53% within 2, and the
      routed grade stands at 65.0% against 70% (r31). Global routing had no
      overflow, Metal2 at 64.1% and Metal3 at 58.3% (runs/grade_r30_r31.rst)
G4    r23 counted 44,627 synthesized cells (specification 11.5), below the 93,000
      that the size check allows for the setting of 62,000; sign-off's size check
      passes (r31)
G5    specification 11.6 gives the derivation, and no run is needed
G6    r29: after the tree and before repair the grade's worst slack in the flow's
      constraints was +0.18 ns, where 1.0 showed -0.71 ns on the test pins'
      paths; sign-off's ``constrained`` and ``slack`` checks pass on r31
G7    r31: ``trk_valid`` keeps 0.988 ns at slow on the routed grade, against
      0.366 ns in r30
G8    runs r23 to r28 (runs/grade_r22_r29.rst); the flow keeps r23's mapping
G9    r27: placed worst slack +0.298 ns after the chains were removed, against
      -0.599 ns in r24
C1    closed. r37 converged at iteration 944 with the layer table region and a
      density of 0.70 without padding. r40 placed the zones at 43.7% to 71.1% of
      their free rows, the east zone at 2.3% (specification 12.4)
C2    closed. Routed in r40, the refit's slot select to the context word keeps
      0.787 ns of ideal margin at slow and the vote sequencer's slot select to
      ``hit_z`` 1.259 ns, against 0.49 and 0.470 ns in 1.0 and 1.1 (specification
      12.8)
C3    closed. r40 stands at 69.0% after placement against 70% and at 72.4% after
      routing against 75%
C4    closed. r37: the region holds the table's 7,775 cells (168,195 um² after
      scan) from x 90.32 to 1,168.88. r40: 84% of the table in columns 0 and 1,
      which are placed at 58.3% and 71.1%
C5    closed. r37 converged at iteration 944 with the lane strips, and legal
      placement placed every cell
C6    closed in specification 12.5. r40 places at 69.0% (1,329,649 um²) against the
      ceiling of 70%
C7    closed. r39 and r40 passed legal placement and the clock tree with the region
      removed after global placement (r40: 281 balance buffers, 371 leaf buffers)
C8    closed. r40's clock check passes against the compact's budgets: skew 0.415 /
      0.254 / 0.173 ns against 0.63 / 0.39 / 0.26 ns, latest insertion 2.921 /
      1.849 / 1.258 ns against 3.85 / 2.40 / 1.65 ns, port setup 0.738 ns at
      ``trk_valid`` against 0.438 ns, port hold 0.367 ns at fast against 0.189 ns
L1    the locked bench passes on the patched RTL with 136 and 220 cycles (commit
      5f1930e). The count check passes on it and failed with either suppression off
      and with the clear decided one edge early. The netlists come with run r47
L2    specification 13.2 and 13.3 give r41's split and the macro power both ways
      (1.1: 21.2 mW by access count, 12.75 mW as sign-off counts). Sign-off's power
      check of the low-power block gave 35.46 mW at typical, 7.62 mW of it in the
      macros (run r50); integration notes section 12 gives both figures. Closed
L3    mutants on the patched RTL: 26 of 30 and 17 of 20 at the default draw (commit
      6ea2593). The count check failed with each gate enable stuck at 1
L4    listed in verification 11.3, with the mutant check passing exactly at the bar.
      The count check fails on mutant 20 (the peak search's gate gives 9,104 edges
      against 3,264) and on mutant 6 (46,417 lock-step misses)
L5    closed by specification 13.8: 384 trim buffers (r50), skew 0.365 / 0.198 /
      0.124 ns against 0.39 / 0.25 / 0.17 ns in the clock check of r50
L6    closed: a broken netlist of r49 failed the count check
L7    not changed
L8    not changed
L9    not changed. Sign-off's power check of r50 gave 4.84 mW less sequential
      power than 1.1's, at the top of the estimate of specification 13.5
M1    ``+test=lone +mbist=idle`` passes on the 1.2 RTL and both netlists of r70;
      the count check passes with the self-test gate and its clones at zero
      edges and fails with the gate's enable tied to 1
M2    ``+test=resets +mbist=resets,capture`` passes with the assertion active through
      the reset, on the RTL and both netlists of r70
M3    r63 at placement: +2.78 ns into the column read-out stage, +3.57 ns to
      the centre stage, +3.82 ns into ``port_rdata`` at slow; sign-off's slack
      check passes on r70; ``+test=registers +mbist=ratio,registers`` reads every
      bank's result registers
M4    closed in specification 14.9 and integration notes 13.2; the workload
      run passes on both netlists of r70
M5    ``+test=resets +seed=2 +mbist=cut`` passes on the RTL and both netlists
M6    not possible as asked; ``+test=range +mbist=heavy`` holds four tracks of
      weight 32, and sign-off proved the centroid mutant equivalent on the 1.2
      RTL
M7    closed: r64 to r66 built the tree; the low-power level's tree stage
      repeats r57's byte for byte
M8    closed by specification 14.12: 66.3% after placement (r63), 69.9% after
      routing (r66 and r70), against 67.5% and 70%
M9    closed: 855 trim buffers and a skew of 0.216 / 0.163 ns at the tree in
      r65; 0.381 / 0.214 / 0.148 ns routed in r66, 0.366 / 0.213 / 0.147 ns in
      r70 after the branch trim (M13)
M10   closed in the interface specification; ``+test=registers
      +mbist=ratio,registers`` passes
M11   ``+test=backpressure +mbist=flight,pause`` fails on the RTL of r66 (busy after
      12,302 cycles) and passes after the mend, also at 4 lanes in a scratch build
      (run r68), and on both netlists of r70
M12   the reset capture check fails on the netlist before the mend (34 capture
      points) and passes after it (``cfg_ack`` alone); ``+test=resets
      +mbist=resets,capture`` passes with every read giving one of the two outcomes
      (run r68) and on both netlists of r70; the check passes on r70's final
      database; sign-off's crossing check passes on both RTLs' netlists, since it
      does not judge reset-domain crossings
M13   closed: skew 0.366 / 0.213 / 0.147 ns in r70 against 0.451 / 0.243 / 0.172 ns
      in r69
====  ==============================================================================

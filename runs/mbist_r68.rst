.. ============================================================================
.. mbist_r68.rst : run r68, revision 1.2 front end and start mends
.. ============================================================================

==========================================
r68 Revision 1.2 mends on the RTL
==========================================

1 Runs
======

r68 gathers the runs on the revision 1.2 RTL and on its synthesized
netlist that decided the two mends of revision 1.2 and the figures that
the specification took from the RTL. The RTL before the mends is that of
commit 764b869 (the layout of r66), after them that of the commit that
carries this record. Bench runs are sign-off's ``--only design,bench``
(and ``coverage,mutants`` where named). Traces are a scratch copy of the
1.2 bench with a monitor of internal strobes added, built with the same
Verilator command as sign-off's bench and not kept. The netlists are each
RTL's synthesis and scan stage (``build/mbist/pnr/2_2_scan.odb``).

2 Start after a pause within a track
====================================

A start written while ``CONTROL.enable`` was 0 within a track never
began. The open track held slot 0, ``enable`` kept its remaining beats
out, and the test waits for every slot to be free. The new case
``pause`` (run ``+test=backpressure +mbist=flight,pause``) reads
``MBIST_STATUS`` every 1,000 cycles with a limit of 12,000 cycles::

    before: BENCH FAIL start after a pause: MBIST_STATUS 0x00000001 12302 cycles
            after the start, STATUS 0x00000013, trk_ready 0, 3 of 9 beats taken
    after:  NOTE start after a pause within a track: began on edge 53161,
            MBIST_STATUS 0x00000006

After the mend ``trk_ready`` within a track follows the flow control
with ``enable`` taken as 1 while a start waits, so the rest of the track
is taken and gives its result. The reference model gives the results and
the self-test per track and has no stream flow control, so the rule
changes nothing there. The case also passed with the bench built
at ``LANES`` 4 (a scratch copy that passes the parameter to ``dut``),
which sign-off's bench cannot select.

3 rst_n at the register port
============================

The synchronizer that shows the ``clk`` domain out of reset is cleared by
``rst_n`` and enabled 34 flip-flops of ``cfg_clk``. Sign-off's crossing
check does not judge reset-domain crossings. With its ``reset`` entry
narrowed to the reset synchronizers' own clears it passed on the netlist
before the mend (``--only crossings``, 6 of 6 items), listing ``rst_n``
into the clears of 12 synchronizer stages and nothing else. The own
reset capture check (``tests/crossings/reset_capture.tcl``) walks the
netlist from every register that the other domain's reset clears::

    before: reset_capture FAIL rst_n: the fall of cfg_port/clk_ready_sync/stage1,
            cfg_port/clk_ready_sync/stage2 is taken by 34 registers (at most 1)
    after:  reset_capture rst_n capture D of cfg_port/cfg_ack$_DFFE_PN0P_
            reset_capture ok rst_n: 1 capture points (at most 1)

Both netlists have no other register cleared by the other domain's reset,
and neither reset pin reaches a data pin. The new case ``capture`` (run
``+test=resets +mbist=resets,capture``) sweeps an ``rst_n`` pulse of 8
``clk`` cycles in 1.1 ns steps from three ``cfg_clk`` cycles before the
edge that takes a read's acknowledge to one after. It passed on both
RTLs, since a zero-delay simulation cannot split the 34 flip-flops. Every
read gave one of the two outcomes of interface 6.2, as the table below
gives for the mended RTL.

=====================================  ====  ====  ====  ====  ====
``cfg_clk`` cycle of the fall          -3    -2    -1    0     +1
=====================================  ====  ====  ====  ====  ====
Acknowledged before the fall           0     0     0     11    18
Performed after the reset              18    19    18    7     0
=====================================  ====  ====  ====  ====  ====

A second way was tried and dropped: one more register on the
synchronizer's output, ahead of the three enables. It kept the port
timing of revision 1.1 in normal operation, but it lets an acknowledge
rise on the first ``cfg_clk`` edge after ``rst_n`` falls, and the bench's
own rule failed 38 times in the ``resets`` run::

    BENCH FAIL 38 failed checks, first: cfg_ack rose while rst_n was low
    (rst_n fell 29.30 ns before, cfg_req rose 120.00 ns before)

The mend kept drops the internal request one ``cfg_clk`` edge after
``cfg_ack`` rises. In the ``registers`` run the acknowledges of the
front end before and after the mend were traced at the same times of
request. 32 of 2,298 request and acknowledge edges moved by one
``cfg_clk`` cycle, where a request followed the previous transfer
closely. The table below gives the acknowledge's latency from the
request's rising edge.

=========================  =====  =====  =====  =====
Latency (``cfg_clk``)      6      7      8      9
=========================  =====  =====  =====  =====
Before the mend            641    506    1      1
After the mend             657    474    17     1
=========================  =====  =====  =====  =====

4 Latency and stream figures
============================

The lone track's latency was traced on the mended RTL at both lane
counts (``+test=lone``; 4 lanes in a scratch copy with ``LANES`` 4). Each
step below ends on the ``clk`` edge named, counted from the edge that
transfers the track's last hit.

==========================================  ==========  ==========
Step, to the edge of                        8 lanes     4 lanes
==========================================  ==========  ==========
Last vote write                             78          142
First scan read                             5           5
Peak taken by the centroid                  69          69
Centroid taken by the refit                 8           8
Refit result (steps 1 to 59)                59          59
``res_valid``                               1           1
Total                                       220         284
==========================================  ==========  ==========

The refit's steps split as the specification's rows give them: 20 for
the residuals, selection and sums, 37 for the numerators and divisions,
and 2 for the range check and the result word.

From the same traces: ``STATUS.init_done`` was set on the 266th rising
``clk`` edge after ``rst_n`` rose, and ``trk_ready`` rose on the 267th
with ``CONTROL.enable`` already 1. In the ``backpressure`` run's full
stall (``res_ready`` low for 3,000 cycles, then high), one result
waited on the port, one fitted result behind it, one track in the
centroid unit and one with its peak found. Once results were taken, the
first held result followed the taken one after one idle cycle and the
next three after 60 idle cycles each, one refit apart. ``TRACK_COUNT`` counts the
header pulses of the slot allocation, one per header taken into a slot.

5 Mutants
=========

With the mends the mutant check kept five survivors, as before, but the
reason of one no longer held in full. Mutant 102 (``'~ack_sync' stuck at
1, in the logic of cfg_port.start``) starts a transfer without waiting
for the synchronized acknowledge to fall. The new case ``ratio`` (run
``+test=registers +mbist=ratio,registers``) runs 24 transfers back to
back at each of ``clk`` 30, 34.3 and 40 ns against ``cfg_clk`` 7.3 ns.
A scratch copy with the mutant by hand failed at once at 30 ns (the
first ``ID`` read returned 0x00000000, 50 failed checks), and the
unchanged RTL passed over seeds 2 to 7. Sign-off's ``--only
design,bench,mutants`` gave the results below.

=====================================  ====================  ====================
Item                                   Before ``ratio``      With ``ratio``
=====================================  ====================  ====================
bench                                  12 of 12 runs pass    12 of 12 runs pass
RTL simulation of all runs             12.83 s               12.14 s
Mutants, all modules (bar 26)          28 of 30              28 of 30
Mutants, control logic (bar 14)        17 of 20              18 of 20
Mutant 102                             survives              caught by ``registers``
=====================================  ====================  ====================

The survivors left are 16 (``hit_xform.add_s0`` without reset), 24
(``peak_search.scan_active`` stuck at 1), 103 (``vt_valid`` of lane 4
without reset) and 105 (a scan start outside the idle state), the
low-power release's 13, 20, 101 and 102.

6 Not checked
=============

- The width of the front end's window in the released levels was not
  measured (integration notes, section 6).
- The cycle shift of section 3 was measured in one run at the rated
  clocks; other ratios of the clocks were not traced.

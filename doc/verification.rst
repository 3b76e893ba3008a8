.. ============================================================================
.. verification.rst : Caulk-ZF testbench and test plan
.. ============================================================================

==========================================
Caulk-ZF verification
==========================================

1 Testbench
===========

The self-checking testbench ``czf_tb`` (tb/czf_tb.sv) instantiates
``caulk_zf`` once, as ``dut``, with its default parameters. It was written
from the specification alone and reaches the design only through its ports.
It runs in Verilator (``--binary --timing``), and each run is selected with
``+test=NAME``. A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the
first failed check. Every failed check prints one line with the expected and
the actual fields, and a watchdog ends a run that hangs.

``clk`` takes its period from ``+period_ns``. ``cfg_clk`` runs at 20 ns from
a start offset that is not a multiple of the ``clk`` period, so the phase
between the clocks drifts through the run. ``+seed`` (default 1) sets the
start offsets of both clocks, the reset release phases, the gaps in the
track stream and the ``res_ready`` pattern.

Inputs change on falling clock edges and outputs are sampled on falling
edges, so the testbench has no race with a zero-delay netlist. Resets are
asserted and released at least 0.25 ns away from every edge of both clocks.
Both resets are high for the first 120 ns and then fall together, so that
in a netlist started from a random state every flip-flop sees a falling
reset edge, even one behind a stopped clock gate. The output checks start
once each reset has been low for 8 cycles of its clock, so such a netlist
is judged only after reset has acted.

Test inputs come from the case sets in tests/cases/, which the reference
model writes (layer table, track beats and expected result words). Results
are compared with the expected words exactly, in header order.

2 Checks in every run
=====================

The monitors below run in every test. Sections marked I refer to the
interface specification, the others to the specification, and findings to
the design review.

===========  =======  ============================================================
Section      Finding  Check
===========  =======  ============================================================
I4.1, 5      R1, R3   every result equals its expected word, once, in header
                      order
I4.2         R6       ``res_valid`` and ``res_data`` hold while ``res_ready`` is
                      low
I6.2         R4       ``trk_ready`` and ``res_valid`` are low while ``rst_n`` is
                      low, and fall at once when it is asserted
I6.2, 6.1    R8       ``trk_ready`` stays low for 256 cycles after ``rst_n``
                      release and until ``CONTROL.enable`` has been written
I6.2, I5.1   R4       ``cfg_ack`` rises only while ``cfg_req`` and ``rst_n`` are
                      high
I6.2, I5.1   R4       ``cfg_ack`` never falls while ``cfg_req`` is high, except
                      by ``cfg_rst_n``, and falls at once with ``cfg_rst_n``
I5.1                  ``cfg_rdata`` is stable while ``cfg_ack`` is high after a
                      read
I5.2                  unmapped addresses read zero, unused bits of ``CONTROL``,
                      ``STATUS`` and layer word 3 read zero, ``ID`` reads
                      0x435A0100
6.1          R8       ``STATUS.init_done`` is not set before 256 cycles after
                      ``rst_n`` release, and is set within 400
===========  =======  ============================================================

3 Runs
======

The runs are listed in the table below. Each releases both resets at
seeded phases, waits for ``STATUS.init_done``, loads the layer table of its
case set and sets ``CONTROL.enable``.

==================  ==========================================================  =========  ========
Run                 Stimulus and checks                                         Section    Finding
==================  ==========================================================  =========  ========
``workload``        48 tracks back to back with ``trk_valid`` always high and   6.3
                    ``res_ready`` always high. Prints ``FIGURE
                    track_interval_cycles N`` (mean cycles between results
                    after the first, rounded up) and fails above 192. The
                    counters and ``STATUS`` are read at the end. This run
                    gives the switching activity for power.
``lone``            Each lone track is sent alone once ``STATUS`` shows the     6.3        R2
                    block idle. Prints ``FIGURE idle_latency_cycles N``, the
                    worst number of ``clk`` cycles from the transfer of the
                    last beat to ``res_valid``, and fails above 288.
``backpressure``    The workload set with random gaps in the track stream and   I4, 6.2    R6
                    random ``res_ready``, including stalls of up to 2,000
                    cycles, then a full stall with every slot taken.
``registers``       Every register of the map: reset values, read-only          I5.1,
                    registers ignoring writes, ``CONTROL`` bits, every layer    I5.2
                    table bit written both ways and read back, 23 unmapped
                    addresses, ``cfg_req`` held 300 cycles after ``cfg_ack``.
                    A requester at full speed makes 192 layer table
                    transfers, raising each request as soon as it sees
                    ``cfg_ack`` low. The first 96 react on falling edges, the
                    others within 0.5 ns of each ``cfg_ack`` change. Every
                    read must return the last word written.
                    ``STATUS`` reads 0xE3 with four tracks in and the first
                    result waiting, then 0xF3 with a fifth. The counters are
                    read while counting and must lie between the counts at
                    request and acknowledge, ``busy`` and ``slot_busy`` are
                    checked against the tracks in flight, ``clear`` holds the
                    counters at zero, and ``DROP_COUNT`` is checked with the
                    malformed set.
``resets``          Start-up with a read issued in the first ``cfg_clk`` cycle  I6.1,      R4, R8
                    after ``cfg_rst_n`` ends and a header offered in the first  I6.2,
                    ``clk`` cycle after ``rst_n`` ends. ``rst_n`` alone in      I5.1
                    mid-traffic, with the track sender reset with it, a
                    header offered and a layer word written in the first
                    cycle after it, and every register read back.
                    ``rst_n`` at six stepped points of a track, from its
                    first votes to its scan, each followed by a header in
                    the first cycle after it and checked results.
                    ``cfg_rst_n`` alone cutting six register transfers, both
                    with the requester reset and with ``cfg_req`` held,
                    while tracks flow and every result is checked. Both
                    resets together in mid-traffic and mid-transfer.
                    ``cfg_req`` held across an ``rst_n`` pulse after
                    ``cfg_ack``, for a read and a write, followed by an
                    access to another register. ``rst_n`` during the memory
                    clear, followed at once by ``CONTROL.enable`` and a
                    header-only track, which must wait for the clear and give
                    the fixed result of 5.5. Every pulse is exactly the
                    minimum length at the bench's clocks (8 ``clk`` or 8
                    ``cfg_clk`` cycles).
``reset_sweep``     A register read or write is cut by a reset at every         I6.2,      R4
                    ``clk`` cycle from ``cfg_req`` rising to ``cfg_ack``        I5.1
                    falling, for ``rst_n`` alone, ``cfg_rst_n`` alone with the
                    requester reset or holding ``cfg_req``, and both together.
                    The read data and the written word must follow the
                    outcome rules of I6.2 (table below).
``malformed``       Zero-hit tracks, a ninth hit, a third hit in one            I3.2,      R3
                    superlayer, an empty histogram, one superlayer only and     5.4, 5.5
                    D = 0. Sent back to back, then again with gaps and
                    back-pressure.
``range``           Refit quotients just outside and just inside the 16-bit     5.4        R5
                    range, two passes as above.
``reuse``           Slot reuse with zero-hit tracks between and votes back to   6.2        R1
                    back into one word. Back to back, then each track alone.
``random``          64 tracks with random fields and table, two passes as       4, 5
                    above.
``swap``            Table A and its tracks, then table B written while one      I5.3
                    track is in flight (only its ID and a single result are
                    checked), then the table B tracks exactly.
==================  ==========================================================  =========  ========

``resets`` runs twice, with seeds 1 and 2, so that the reset release
phases against both clocks differ between the two runs.

The outcome rules that ``reset_sweep`` applies to a transfer cut at a given
phase are listed below. "Acknowledged" means ``cfg_ack`` was high when the
reset was asserted.

====================================  ================================  ================================
Reset and phase                       Read returns                      Written word afterwards
====================================  ================================  ================================
``rst_n``, not yet acknowledged       value after reset (zero)          the new value
``rst_n``, acknowledged or finished   value before reset                zero (cleared by the reset)
``cfg_rst_n``, requester reset        no acknowledge for the cut read   old or new (new if acknowledged)
``cfg_rst_n``, ``cfg_req`` held       value before reset                the new value
both, requester reset                 no acknowledge for the cut read   zero or the new value
both, ``cfg_req`` held                value after reset (zero)          the new value
====================================  ================================  ================================

4 Figures
=========

Only ``workload`` prints ``FIGURE track_interval_cycles``, and only
``lone`` prints ``FIGURE idle_latency_cycles``. The limits are the
specification's, 192 and 288 ``clk`` cycles at 8 vote lanes.

5 Limits of the testbench
=========================

The 1.0 testbench runs in functional mode only, with ``test_mode``,
``scan_en`` and ``scan_in`` held at zero, so scan shift is not exercised
here. The 32-bit counters are not run to their wrap. For the track in
flight during a layer table write, only its ID and the single result are
checked, because section 5.3 of the interface specification allows any mix of old and new constants. Random start
states of flip-flops and memories are not made by the testbench itself,
and come from the gate-level runs of sign-off.

6 Known mutant survivors
========================

The sign-off mutant check leaves the mutants below alive. Each one was
applied by hand and run with every test, and the port traces matched the
unchanged design in every cycle, apart from the timing noted for the
register port.

=====================================  =========================================================
Mutant                                 Reason no legal input shows it
=====================================  =========================================================
``czf_cfg_port``: a new transfer       The internal acknowledge falls at most 3 ``clk`` edges
starts without the synchronized        (21.9 ns) after the internal request, and its
acknowledge being low                  synchronizer shows it within 2 more ``cfg_clk`` edges.
                                       The fastest requester cannot start the next internal
                                       request before the fourth ``cfg_clk`` edge after the
                                       one that raised ``cfg_ack``, and by then the
                                       synchronizer shows the acknowledge low.
                                       After ``cfg_rst_n`` the synchronizer starts at 1, but
                                       the internal acknowledge has long been low, because the
                                       reset lasts 8 ``cfg_clk`` cycles. The only change is that
                                       a request held through ``cfg_rst_n`` is acknowledged
                                       one ``cfg_clk`` cycle earlier, which the specification
                                       leaves free. With ``clk`` at 30 ns, outside the
                                       specification, the requester at full speed of
                                       ``registers`` catches it.
``czf_vote_lane``: ``vt_valid`` of     Its input comes from V2, which ``rst_n`` clears, and the
one lane without reset                 lane clock stays enabled while ``vt_valid`` is high, so
                                       the first ``clk`` edge of the reset clears it. Until then
                                       it can only start a port B read, and every register that
                                       takes the read data is held in reset.
``czf_vote_seq``: ``scan_grant``       Its input is ``scan_req`` and the vote flight bits, both
without reset                          cleared by ``rst_n``, so the first ``clk`` edge of the
                                       reset clears it. The units that read it are held in
                                       reset until then.
``czf_peak_search``: a scan start      The start differs only when the slot under the scan
without the idle state                 pointer is marked voted outside the idle state. That
                                       bit is cleared when its scan starts, the pointer moves
                                       on only when the scan ends, and the slot cannot be voted
                                       again before its result has freed it.
``czf_refit``: the operand registers   The extra loads fall in cycles whose products and
of the multiplier loaded in every      operands are not used (idle, step 0, step 11 and from
step                                   step 18 on), and every step that uses them is preceded
                                       by its own scheduled load.
=====================================  =========================================================

7 Checks of the layout
======================

The checks below are the project's own and cover what sign-off does not
measure. ``make checks`` runs all of them on the final database, and
``make signoff`` runs them after the sign-off run. Each one was run once on
a broken input, given in the last column, and failed there.

==================  ============================================  ====================================
Make target         Check                                         Broken input that failed
==================  ============================================  ====================================
``scan-sim``        a pattern is shifted through every one of     one chain cut, scan enable held low,
                    the 16 chains of the netlist and read back    a zone reset taken from its
                    in shift mode                                 distribution stage
``xcheck-sim``      four-state simulation in Icarus, with no      the ``init_done`` flip-flop without
                    control output unknown after reset            its reset
``slice-check``     every sliced bank register within 5 um of     a site moved by 10 um, a line
                    its scripted site, and the site list equal    removed, a line cut short, a name
                    to the reference in                           changed, a register moved by 6 um,
                    ``tests/slices/slice_sites.sha256``           an empty or missing site list
``clock-check``     clock arrival at every register and SRAM      limits scaled to 0.9, a missing
                    clock pin, at each corner and mode, against   SPEF, a SPEF with one loaded net
                    the skew and insertion budgets below, and     removed or renamed; with the
                    the worst setup and hold slack at the data    derived budgets, r10's routed
                    ports against 15% of the latest insertion     block (skew 0.507 ns at slow,
                                                                  port hold slack 0.121 ns at fast)
``final-targets``   outline, utilization, macros, keep-outs,      a floorplan utilization of 60%
                    pin sides, layers, supply and scan chains
``antenna-check``   the kit's antenna rules on the final GDS,     the probe layout
                    with the SRAMs' own metal and gates, a diode  ``antenna_bad.gds`` (ratio 2,981
                    or driver counting for a layer only where     on Metal3), which the kit's deck
                    the layers up to it join it to the gate       as it stands passes
==================  ============================================  ====================================

The slice check compares each register's lower-left corner with the
corner that the slice stage placed it at. The reference hash of the site
list is rewritten with ``SLICE_UPDATE=1`` only when the slice placement is
meant to change, so a clean build must give the same list.

The clock check times each corner in an OpenROAD session of its own with
a single corner loaded, in both modes, on the routed database and the
flow's extracted SPEF for that corner. The arrival is taken midway between
early and late, and clock gates are not sinks. Its limits are the budgets
derived in the specification (section 9.2), given in the table below. At
the ports it takes, for each clock, the worst setup and the worst hold
slack of the paths from the data inputs and to the outputs, and requires
15% of the clock's latest insertion at each. The SDC sets no slew limit on
clock paths, so no clock slew script is run; the clock-pin slew is judged
by sign-off alone.

=========  =========  ==========  ==============  ==============  ==============
Clock      Figure     Unit        Slow            Typical         Fast
=========  =========  ==========  ==============  ==============  ==============
clk        skew       ns          0.39            0.25            0.17
clk        insertion  ns          3.85            2.40            1.65
cfg_clk    skew       ns          0.10            0.10            0.10
cfg_clk    insertion  ns          1.00            0.70            0.50
both       port       share of    15%             15%             15%
           slack      latest
                      insertion
=========  =========  ==========  ==============  ==============  ==============

The antenna check stands in for the part of the antenna rules that
sign-off's antenna check cannot see: that check reads the SRAMs as
abstracts, whose input pins carry their gate area but not the macro's
own metal (Caulk-ZF floorplan, section 11). The check writes a copy of
the kit's antenna deck into the build folder at run time, with two
changes. A diode (or a driver's diffusion) counts for a layer only where
the layers up to that one join it to the gate, and the deck's net-wide
diode flag, which protects a net on every layer once any diode lies on
it, is never set. KLayout runs the copy on the final GDS with the
macros' layouts merged in. A cumulative metal ratio above the limit of
200 and up to 220 is listed and passes, and every other item fails, as
does a run that does not end within 90 minutes, a missing report or an
item whose ratio cannot be read. ``make antenna-probe`` runs the check
on two probe layouts of two ``sg13g2_inv_1``. The victim's input (0.24
um2 of gate) carries a 30 x 24 um Metal3 plate, and the driver's output
joins that net only through a Metal4 strip in the bad probe, and on
Metal3 in the good one. The probe requires the check to fail the bad
layout on Metal3 and to pass the good one, and the kit's deck as it
stands to pass the bad one, since the driver's diffusion sets its
net-wide flag: so the bad probe fails only under the strict reading. CI
runs the probe. The check runs at every level, those without diodes at
the macros (``MACRO_DIODES = 0``) included.

The block is flat, so flat timing across a hierarchy does not apply.

8 Revision 1.1
==============

8.1 Testbench
-------------

The testbench of revision 1.1 is that of 1.0 with the patch of
``eco/tb.patch``, written from the interface specification of revision
1.1. It reads the 1.1 cases, whose results carry ``accept`` at
``min_count`` 0, and keeps the twelve runs of 1.0, so every 1.0 check
still runs. Bit 48 of every result is checked on its own: the bench keeps
each ``MIN_COUNT`` write with the edges on which its ``cfg_req`` and
``cfg_ack`` rose, and takes the expected ``accept`` from the old value,
the new value or either, by the window of interface section 4.3. Loading
a case set fails if a result lacks bit 48, so the 1.0 cases cannot be read
by mistake. The checks that revision 1.1 adds are given in the table below.

===================  ===================================================================
Run                  Checks added for revision 1.1
===================  ===================================================================
every run            ``accept`` on every result; the figures of section 4 unchanged
``malformed``,       ``MIN_COUNT`` set to each value 0 to 7 and read back, and for each
``range``,           value one track of every count that the set holds (``random`` holds
``reuse``,           counts 0 to 4, the empty histogram included). The run fails if a
``random``           pair it should reach was not reached
``backpressure``     results held with ``res_ready`` low while a write flips the next
                     result's ``accept``, released 0 to 39 cycles after the write's
                     ``cfg_req``, so that results rise before, inside and after the
                     window; then random back-pressure with random ``MIN_COUNT`` writes
``registers``        ``MIN_COUNT`` after reset, every value with random upper bits, bits
                     31:3 reading zero, a counter clear (``CONTROL`` 0x3 then 0x1) and a
                     pause (0x0 then 0x1) leaving ``MIN_COUNT`` and ``accept``, ``ID``
                     0x435A0101 and writes to read-only registers ignored. At its end
                     ``test_mode`` goes to 1 with ``scan_en`` low, and register accesses,
                     a case set and a ``cfg_rst_n`` pulse are run in that mode
``resets``           ``MIN_COUNT`` cleared by ``rst_n`` alone and by both resets, kept by
                     ``cfg_rst_n`` alone, a write held across ``rst_n`` after ``cfg_ack``
                     not repeated, and a ``MIN_COUNT`` read or write in the first cycle
                     after each reset ends
``reset_sweep``      128 writes each cut by ``cfg_rst_n`` 0 to 58 ns after ``cfg_req``,
                     with new data put on ``cfg_wdata`` at once; the word read back is
                     the old or the new value
``range``            hand-made tracks with their own layer table: a fit with z0 of
                     +80000 or -80000 (``fit_ok`` 0 with the centroid), a zero
                     determinant, and votes into one word two cycles apart in banks 0
                     and 7
===================  ===================================================================

Five faults were planted by hand in the new logic of a scratch copy of the
patched RTL, and each failed the bench: ``accept`` comparing with ``>``
(8 of 12 runs failed), ``CONTROL`` writes loading ``min_count`` (6), the
``accept`` enable always on (``backpressure``), the read path dropping
bit 0 (6), and a reset value of 1 (6).

8.2 Mutants of revision 1.1
---------------------------

At the default draw the sign-off mutant check on the patched RTL catches
30 of 30 and 17 of 20, with the three survivors of section 6, and draws no
mutant of the new logic. Other draws were run with ``--seed`` on the
first 1.1 bench while the ECO was written (run r16). Seeds 2 and 3 drew
three mutants of the new logic (the ``MIN_COUNT`` write decode inverted,
``min_count`` bit 1 and ``count`` bit 0 stuck at 1 in the compare), and
each was caught. Seeds 2 and 4 passed. Seed 3 failed with 21 of 30. The
tests of the ``registers``, ``reset_sweep`` and ``range`` rows above were
written for its survivors, and on the release commit 6266a7f seed 3 gives
25 of 30 and 18 of 20 (run r21), one short of the bar in the first
draw. The mutants of seed 3 that survive are all in 1.0 logic, and
each was run alone with every test. None of them changes what the ports
show, for the reasons in the table below.

========================================  =========================================================
Mutant (seed 3)                           Reason no legal input shows it
========================================  =========================================================
Clock pin of the gate of layer word 54    the word is written half a cycle early, which section
inverted                                  5.3 of the interface specification allows for a
                                          transform that spans the write
``vote_seq`` column 3 ``slot_q`` without  loaded on every cycle of the reset from the reset
reset                                     ``hit_slot``, and used only with the reset ``valid_q``
``refit`` ``finish_zero`` stuck at 0      with a zero determinant both numerators are 0, so the
                                          result word is the same; it comes 29 cycles later,
                                          within the latency limit
``refit`` ``walk_hit`` stuck at 1         it keeps only hits outside the mask, or compares a
                                          single hit with itself, and the strict compare never
                                          replaces it
``refit`` ``best`` without reset          each superlayer's first hit writes it before any
                                          compare
``refit`` ``keep_run`` compare stuck at   ``valid_pipe[4]`` is always 0 before step 7
1 (control)
``centroid`` ``cot_neg`` enable stuck at  ``pk_nbr`` changes only at the end of a scan, at least
1 (control)                               64 cycles after the peak is taken, and the centroid
                                          runs for 8
========================================  =========================================================

8.3 Checks of the ECO layout
----------------------------

``make eco-checks`` runs the checks of section 7 on the final database of
revision 1.1: the scan shift simulation through every chain with the new
lengths, the four-state simulation, the slice check against the 1.0 site
list and its reference hash, the clock check against the budgets of
section 7 with the port share covering ``res_data[48]``, the final
targets and the antenna check on the 1.1 GDS.

9 Speed grade 150 MHz
=====================

9.1 Testbench
-------------

The grade runs the testbench of revision 1.1 unchanged. Sign-off's level
``caulk_zf_150`` reads it from the sources that ``make eco-src`` writes,
with every run of revision 1.1 and ``clk`` at 6.66 ns, since sign-off adds
``+period_ns`` from the grade's design description. The lock, design and
bench checks of the level passed on the RTL (commit 62c8f66): 16 of 16
bench items, ``FIGURE track_interval_cycles 136`` and ``FIGURE
idle_latency_cycles 220``. CI runs the lock and design checks of the
level. The RTL is that of revision 1.1, so coverage and mutants are those
of section 8, which the grade's sign-off run repeats.

9.2 Checks of the grade's layout
--------------------------------

``make g150-checks`` runs the checks of section 7 on the grade's final
database, with the grade's constraints, and one more. The differences
are given in the table below, each with the broken input on which it was
seen to fail.

==================  ============================================  ====================================
Make target         Check on the grade                            Broken input that failed
==================  ============================================  ====================================
``clock-check``     ``CLOCK_BUDGETS=150``: skew over the          limits scaled to 0.5 (30 misses), a
                    register clock pins, read skew from each      read skew budget of 0.018 ns (banks
                    bank's ``B_CLK`` to its 16 ``rd_q``           0, 4, 6 and 7 missed at slow), a
                    registers, and insertion, against the         ninth bank, a broken ``rd_q`` name,
                    budgets of the specification (section         the mode file given as the grade
                    11.4), with the port share as in section 7    file, a grade of 160
``final-targets``   as in section 7, with the grade's starting    (the check of section 7)
                    utilization of 53% within 2
``pin-check``       the pin and supply tables of the grade's      the 1.1 LEF with ``trk_data[5]``
                    LEF equal to those of views/1.1/caulk_zf.lef  moved 4.8 um east (the table's step
                                                                  read ``varies``)
==================  ============================================  ====================================

The scan shift simulation, the four-state simulation with the
expectations of revision 1.1 (``REVISION=1.1``) and the slice check
against the 1.0 site list run as in section 7. The failing inputs of the
clock check were run on the routed 1.1 block, where the grade's check
otherwise passed, and the 137 MHz output of the check was compared line
for line with that of the script before the change and found equal.

10 Compact derivative
=====================

10.1 Testbench
--------------

The compact derivative runs the testbench of revision 1.1 unchanged, on
the 1.1 RTL and on its own final netlist. Sign-off's level
``caulk_zf_compact`` reads the design description of ``caulk_zf_eco``
(``eco/design.json``), so it runs every bench run of revision 1.1 with
``clk`` at 7.30 ns. The RTL and the bench are those of revision 1.1, so
the bench, coverage and mutant checks are those of section 8, and the
mutants of the compact's sign-off run are drawn from revision 1.1's RTL.
A sign-off run by hand on the database of run r40 passed the bench (16
of 16 items), coverage, mutants and the gate-level runs (24 of 24). The
track interval and latency measured on the compact's netlist are given in
the README with the release run that measured them (runs/).

10.2 Checks of the compact's layout
-----------------------------------

``make compact-checks`` runs the checks of section 7 on the compact's
final database, with the compact's own site list, budgets and ceilings.
The scan shift simulation goes through all 16 chains of the compact's
netlist, and the four-state simulation has the expectations of revision
1.1. The checks that differ, and the placed target check that CI runs
(``make compact-check-targets``), are given in the table below, each with
the broken input on which it was seen to fail. Every broken input was run
on the databases of run r40, where each check otherwise passed.

==================  ============================================  ====================================
Make target         Check on the compact                          Broken input that failed
==================  ============================================  ====================================
``slice-check``     every sliced register within 5 um of its      a reference with one site moved
                    site, and the site list equal, line by line,  0.48 um (``slice_reproduction``
                    to the committed list                         missed), a reference without its
                    ``tests/slices/compact_slice_sites.txt``      last line (871 lines), no
                                                                  reference file (FLW-0093)
``clock-check``     ``CLOCK_BUDGETS=compact``: skew and           ``CLOCK_LIMIT_SCALE=0.6`` (12
                    insertion against the budgets of the          misses), ``CLOCK_BUDGETS=compactx``
                    specification (section 12.8), with the port   (refused, exit 2)
                    share as in section 7
``check-targets``   the placed design at 70% of the core at       ``UTILIZATION_PLACED_MAX=65``
                    most (``UTILIZATION_PLACED_MAX``)             (69.0% missed)
``final-targets``   as in section 7, with the starting            ``UTILIZATION_FINAL_MAX=70``
                    utilization of 59.6% within 2 and 75% of      (72.4% missed)
                    the core at most after routing
                    (``UTILIZATION_FINAL_MAX``)
==================  ============================================  ====================================

On run r40 the slice check found all 872 registers at 0.000 um from their
sites, with the list equal to the reference, and the final targets found
72.4% after routing. The clock scripts took ``CLOCK_BUDGETS`` in place of
``CLOCK_GRADE``. Their output on the 137 MHz block and on the 150 MHz
grade was then compared line for line with that of the scripts before the
change and found equal.

11 Low-power implementation
===========================

11.1 Testbench
--------------

The low-power implementation runs the testbench of revision 1.1
unchanged, on the low-power RTL (``make lp-src``) and on the level's
synthesized and final netlists. Sign-off's level ``caulk_zf_lp`` reads
``lp/design.json``, which names every bench run of revision 1.1 with
``clk`` at 7.30 ns. The bench check passed on the patched RTL (commit
5f1930e), with ``FIGURE track_interval_cycles 136`` and ``FIGURE
idle_latency_cycles 220``, the figures of revision 1.1, and the ports of
all twelve runs equalled those of revision 1.1 in every cycle. The
gate-level runs on both netlists are those of sign-off's run on the
release build (run r51).

11.2 Access and edge count check
--------------------------------

The changes are invisible at the ports, so the testbench cannot see
whether they act. The count check (``make count-check``, tests/power/)
runs the ``workload`` run of the locked testbench with revision 1.1's RTL
beside the design. Both take the testbench's own inputs, and revision
1.1's modules are renamed so that both designs stand in one simulation.
The check runs on the RTL (``COUNT_RTL``) and on the netlist of a
database (``SIM_ODB``), the final database in ``make lp-checks``, and
takes the level's expected figures (``COUNT_LEVEL=lp``). From the release
of ``rst_n`` to the end of the run (a window of 9,104 ``clk`` cycles) it
checks the following in every cycle:

- the outputs of both streams and the register port equal revision 1.1's
- port B of each bank reads the words that revision 1.1 reads, and
  returns the same data
- ``A_MEN`` equals ``A_WEN`` and ``B_MEN`` equals ``B_REN``
- every write of the design matches, in address and data, a write of
  revision 1.1 that is due in that cycle, a scan clear being due one
  edge later at level lp
- every write of revision 1.1 that the design leaves out finds its word
  already stored

At the end no word of any macro may differ from revision 1.1's and no
write of revision 1.1 may still be due. The writes and reads of each bank
must equal the figures that ``tests/power/count_model.tcl`` derives from
the reference model and the workload cases: 256 + votes + 64 x scans
writes in revision 1.1, and 256 + votes that change their word + rows
that are non-zero at their scan in the low-power block. The clock edges
of every gate must equal its row of ``tests/power/groups.txt``. The 111
gates of revision 1.1 take the model's event counts or the count measured
on the 1.1 RTL, and the five gates of the low-power block the count
measured on its RTL. A gate of the design without a row fails the check,
as does a missing database or RTL folder. The build and the run are
bounded by time-outs of an hour and ten minutes.

On the low-power RTL the check passes with the writes and reads of
specification 13.3 (23,901 writes, 42,135 reads), 20,282 writes left out
and every one of them found in place, and the edges of specification
13.5. Revision 1.1's RTL and released netlist pass at level 1.1 (commit
b9630d1). The
broken inputs on which the check was seen to fail are given in the table
below. Each was run on the RTL, and the figures are those of bank 0
where a bank is named, apart from the last row, which was run on a
netlist. The check passed on the final netlists of runs r49 and r50, the
second and third clones of the peak search's gate (``gate_cell_centre``
and ``gate_cell_column_3``, which the clock tree stage makes) counting
3,264 edges each, as the gate does. They are rows of ``groups.txt`` that
hold for netlists alone.

=======================================  ================================================
Broken input                             Failure
=======================================  ================================================
Vote suppression off                     ``bank 0: 3788 writes, expected 3134``
Scan clear suppression off               ``bank 0: 4944 writes, expected 3134``
Scan clear decided one edge early        ``word 0 left out, word holds 8000``, and the
(from the previous row's ``rd_q``)       testbench fails at track 12
A gate enable stuck at 1 (each gate)     the gate's edges, for the peak search
                                         ``peak_search: 9104 edges, expected 3264``
Figures of revision 1.1 against the      the writes of every bank
low-power RTL (``COUNT_LEVEL=1.1``)
``scan_active`` stuck at 1 (mutant 20    ``peak_search: 9104 edges, expected 3264``
of 11.3)
``hit_sl[1]`` of the vote sequencer      46,417 lock-step misses (words written with
inverted (mutant 6 of 11.3)              other bits than revision 1.1's), with the
                                         testbench passing
The centre clone's ``GATE`` moved to     ``peak_centre: 0 edges, expected 3264`` and 38
its ``SCE`` net in r49's final netlist   lock-step misses
=======================================  ================================================

11.3 Mutants and coverage
-------------------------

Sign-off's mutant check runs on the patched RTL. At the default draw it
catches 26 of 30 mutants over all modules, exactly at the bar of 26, and
17 of 20 in control logic, against a bar of 14 (run by hand on commit
6ea2593, ``signoff run signoff/caulk_zf_lp.toml --only mutants``). One
control mutant (108, ``res_out.take`` stuck at 1 in the free slot) was
proved equivalent and replaced. Coverage reaches 99.73% of the lines and
99.62% of the branches (commit 5f1930e).

The draw moves with the patch, since it comes from each expression's
text, so it differs from that of revision 1.1 in section 8.2. Seven
mutants survive. Mutant 20 lies in the new logic, and the others lie in
logic of revision 1.1, two of them in registers that the patch moved to a
gated clock. None changes what the ports show, for the reasons in the
table below, and the design and the draw are left as they are.

==========================================  ==========================================================
Mutant                                      Reason no legal input shows it, and the check that sees it
==========================================  ==========================================================
20: ``peak_search.scan_active`` stuck at 1  The peak search's gate stays open, so the registers
(new logic)                                 behind it are clocked on every edge, as they are on
                                            ``clk`` in revision 1.1. The count check sees it
                                            through the gate's edges (9,104 against 3,264, run by
                                            hand on a copy of the patched RTL).
6: ``vote_seq.hit_sl[1]`` inverted          Every vote's superlayer bit 1 is inverted, so the
                                            superlayers are exchanged in pairs in every cell.
                                            The mapping is one to one, so every cell's count, the
                                            peak, the centroid and the refit (which reads the slot
                                            context, not the histogram) are unchanged. The count
                                            check sees it, because the written words differ from
                                            revision 1.1's (46,417 misses on a copy of the patched
                                            RTL).
13: ``hit_xform.add_s0`` without reset      It is loaded on every open edge of the transform's
                                            gated clock, and the first open edge after a reset
                                            comes with the next hit. Its start value then reaches
                                            only the product formed during step 2, which no step
                                            reads. No own check sees it.
5: ``centroid.cot_try3[5]`` stuck at 0      A radix-4 remainder is below the weight W of the 3x3
                                            neighbourhood, and W is at most 36. Bit 5 can be set
                                            only when W is 33 or more, which no case of the
                                            testbench holds and, by the peak's tie rule, no
                                            track can (section 12.3). No own check sees it.
100: ``cfg_port`` starts a transfer         as in section 6 (the synchronized acknowledge is always
without the synchronized acknowledge low    low by the time the next request can start)
101: ``g_lane[4].vote_lane.vt_valid``       as in section 6 (cleared by the first ``clk`` edge of
without reset                               the reset, while every register that takes the read is
                                            held in reset)
102: a scan start without the idle state    as in section 6 (a slot under the scan pointer is never
                                            marked voted outside the idle state)
==========================================  ==========================================================

The scores stand exactly at the bar of 26 in the first draw. A further
survivor, in a later draw or from a change that moves this one, takes
the mutant check below its bar, which then stands as a listed miss.

12 Revision 1.2: memory self-test
=================================

12.1 Testbench
--------------

Revision 1.2's testbench is revision 1.1's with a patch
(``mbist/tb.patch``) that ``make mbist-src`` applies to a copy, as 1.1's
patch is applied to 1.0's bench. The locked 1.1 bench stays as it is for
the levels that run it. The patch expects ``ID`` 0x435A0102, adds the
self-test cases and brings the bench's own simulation view of the macro
(``tb/czf_sram_view.sv``), which sign-off's level ``caulk_zf_mbist``
names as the macro's model. The view has the kit model's ports, the
input multiplexer of ``*_BIST_EN`` with the clock among its inputs, the
bit mask and no collision handling, and it holds the faults that the
bench sets through its package ``czf_fault_pkg``. Each view finds its
bank from its instance path (``g_bank[N]``), in the RTL and in the
netlists. With no fault set it gave the same outputs as the kit's model
over 200,000 random cycles in a scratch comparison, BIST_EN and clock
switching, masks and collisions included. The view also checks the
``BIST_EN`` rule at its own pins on every ``clk`` edge, through every
reset: no ``A_MEN``, ``B_MEN``, ``A_BIST_MEN`` or ``B_BIST_MEN`` may be high
at the edge before, on or after an edge on which ``A_BIST_EN`` or
``B_BIST_EN`` changes. A violation is an ``$error``, which fails the run.

Sign-off allows twelve runs, and every run of revision 1.1 stays, so each
self-test case runs after the 1.1 test of one run, selected by an added
plusarg that names one case or several in order. The ``workload`` run stays revision 1.1's alone, since the power
check and the count check take its activity. The runs are given in the
table below.

==============================================  ==========================================================
Run                                             Self-test cases after the 1.1 test
==============================================  ==========================================================
``+test=workload``                              none
``+test=lone +mbist=idle``                      a fault-free test on the idle block after track traffic,
                                                so that ``rd_q`` holds another word than the first
                                                expected one (M1); ``trk_ready`` low for exactly 5,129
                                                cycles (``FIGURE mbist_test_cycles``); every bank
                                                passing and every word zero; the histogram cells of the
                                                lone tracks against the model; a start while the test
                                                runs
``+test=backpressure +mbist=flight,pause``      a start with tracks in flight and a result waiting; a
                                                start while a test waits; ``rst_n`` while the start
                                                waits; a start while the stream is paused within a
                                                track with ``CONTROL.enable`` 0, ``MBIST_STATUS`` read
                                                every 1,000 cycles within a limit of 12,000 (M11),
                                                the track finished with its result, the input closed
                                                after the test until ``enable`` is set
``+test=registers +mbist=ratio,registers``      register transfers back to back with ``clk`` at 30,
                                                34.3 and 40 ns against ``cfg_clk`` at 7.3 ns, outside
                                                the rated clocks, 24 at each ratio, every read and
                                                write checked; then the revision 1.2 register map;
                                                every bank's result registers read during and after a
                                                test; other registers during a test; test mode
``+test=resets +mbist=resets,capture``          ``rst_n`` alone in mid-test at its minimum length at the
                                                bench's clocks, 8 ``clk`` cycles, then the workload
                                                (M2); a start during the initial clear; ``cfg_rst_n``
                                                alone in mid-test; ``rst_n`` alone swept in 1.1 ns
                                                steps around the ``cfg_clk`` edge that takes a read's
                                                acknowledge, each read giving one of the two outcomes
                                                of interface 6.2, then a write and reads (M12)
``+test=resets +seed=2 +mbist=cut``             a start write cut by ``cfg_rst_n`` before its
                                                acknowledge with ``cfg_req`` still high after the reset
                                                (M5): repeated while the first test runs and ignored;
                                                cut before it was taken, one test; reset held past the
                                                first test's end, a second test whose result stands
``+test=reset_sweep +mbist=faults +part=0``     fault cases 0, 4, 8 and 12
``+test=malformed +mbist=faults +part=1``       fault cases 1, 5, 9 and 13
``+test=range +mbist=heavy``                    four tracks of 3x3 weight 32 (12.3)
``+test=reuse +mbist=faults +part=2``           fault cases 2, 6, 10 and 14
``+test=random +mbist=workload``                the workload after a test, with revision 1.1's results
``+test=swap +mbist=faults +part=3``            fault cases 3, 7, 11 and 15
==============================================  ==========================================================

Every run ends with a fault-free test whose result and memory are
checked. Between fault cases the bench removes the faults and clears the
memory through its own view, because the model starts each case from a
zero memory.

The bench runs ``cfg_clk`` at 20 ns, and at 7.3 ns in the ``ratio``
case, so 8 ``clk`` cycles always outlast one ``cfg_clk`` cycle there, and
no case shows the part of ``rst_n``'s minimum length that revision 1.2
adds (interface specification, section 6.1). A scratch simulation of run
r74, not part of the bench, wrote ``MIN_COUNT`` or ``CONTROL`` and
pulsed ``rst_n`` alone after ``cfg_ack`` rose, at 20 offsets across the
next ``cfg_clk`` cycle, with ``clk`` at 7.3 ns and ``cfg_clk`` at ten
periods from 20 to 150 ns. With ``rst_n`` held 8 ``clk`` cycles, the
write was performed again after the reset at 90 ns and longer; held also
one ``cfg_clk`` cycle, no case was wrong (runs/rst_length_r74.rst).

12.2 Faults and the model
-------------------------

The reference model (``mbist/model.patch``) gives the self-test's
operation sequence, its cycle count and the result registers of every
bank for a memory with faults. ``make mbist-cases`` runs the model's own
hand-worked checks and writes the sequence (``tests/cases/mbist.sequence``)
and the sixteen fault cases with their expected registers
(``tests/cases/mbist.faults``), from which ``mbist/cases.patch`` is made.
The fault classes are stuck-at 0 and 1, rising and falling transition,
inversion coupling (an aggressor transition up or down inverts the
victim), idempotent coupling (an aggressor transition forces the victim
to 0 or 1) and an address-decoder alias (every access to one address
reaches the word of another). The cases place them in one bank, in two
banks at once, within one word and between words, with first failures in
elements 1 to 5 and in both backgrounds, and include a pair of stuck read
data bits that fails every read (count 2,560) and a coupling that March
C- does not detect, whose expected result is a pass.

12.3 The heaviest neighbourhood
-------------------------------

The low-power release left a mutant of the centroid (bit 5 of the radix-4
remainder stuck at 0) that no case reached, since no case held a 3x3
weight of 33 or more. No track can. The peak is the first cell with the
most superlayers in the order of lowest column, then lowest bin, so the
four neighbours that come before it in that order, (c-1, b-1) to
(c-1, b+1) and (c, b-1), hold fewer superlayers than the peak. With a
peak of 4 they hold at most 3 each, which caps the weight at 4 x 3 +
5 x 4 = 32. The ``heavy`` case therefore holds four tracks of weight 32,
the largest possible, at different places of the histogram, with their
results from the model. Sign-off's mutant check on the 1.2 RTL proved
the mutant equivalent and replaced it.

12.4 Results on the RTL
-----------------------

Sign-off's checks of level ``caulk_zf_mbist`` on the 1.2 RTL (``--only
design,bench,coverage,mutants``, commit 1c1b89b) gave the figures in the
table below. The mends of M11 and M12 and their cases (run r68) left
them unchanged but for the mutants, as the text below gives.

==================  ===================================================================
Check               Result
==================  ===================================================================
design              pass
bench               12 of 12 runs pass; ``FIGURE track_interval_cycles 136``,
                    ``FIGURE idle_latency_cycles 220``, ``FIGURE mbist_test_cycles 5129``;
                    13.5 s of RTL simulation for all runs
coverage            99.77% of the lines (1,321 of 1,324) and 99.68% of the branches
                    (618 of 620); the misses lie in logic of revision 1.0
mutants             28 of 30 (bar 26) and 17 of 20 in control logic (bar 14)
==================  ===================================================================

The first mutant run kept six survivors. One, ``vote_seq.hit_sl[1]``
inverted, exchanges the superlayers of every cell without changing a
result, so the bench now checks the histogram cells of the lone tracks
against the model, and the mutant is caught by ``+test=lone +mbist=idle``.
The other five are survivors 13, 20, 100, 101 and 102 of the low-power
release, whose reasons in section 11.3 still hold: no legal input shows
them at the ports.

The front end's mend (M12) drops the internal request one ``cfg_clk``
edge later, so the mutant that starts a transfer without the
synchronized acknowledge being low (102 in the draw on the mended RTL,
100 of the low-power release) can start a closely following transfer one
edge earlier at the rated clocks. With ``clk`` much slower than
``cfg_clk`` it acknowledges the next request at once with the previous
read's data. The ``ratio`` case runs that ratio and catches it, so the
check now gives 28 of 30 and 18 of 20 (run r68), with survivors 16, 24,
103 and 105, the low-power release's 13, 20, 101 and 102.

Sign-off's full run on the routed block of run r70, the layout of the
mends, passed the gate-level check: all twelve runs, the ``pause``,
``capture`` and ``ratio`` cases and the fault cases included, on the
synthesized and the final netlist, from random starts and from all ones
(24 of 24 items), with ``FIGURE track_interval_cycles 136``, ``FIGURE
idle_latency_cycles 220`` and ``FIGURE mbist_test_cycles 5129`` from
every start on both netlists. The ``BIST_EN`` rule held at every macro in
every run. The same run passed the bench, coverage (99.77% and 99.68%)
and mutant checks (28 of 30 and 18 of 20). Run r66 had passed the same
checks on the layout before the mends.

12.5 Access and edge count check
--------------------------------

The count check takes level ``mbist`` for revision 1.2: the 1.2 RTL or a
netlist runs the workload in lock step with revision 1.1's RTL, with the
low-power block's write figures and clear timing, the rows of the
low-power gates and a row for the self-test's gate, whose expected edges
in the workload are zero. Rows that hold for netlists alone give the
gate's clones of the layout (``test_column_0`` to ``test_column_3`` and
``test_centre_east``), also at zero. It passed on the 1.2 RTL (bank 0
with 3,134 writes and 5,342 reads, as the low-power block) and on the
final netlists of runs r66 and r70. It failed on the bad inputs given in the table
below, each run on the RTL.

=======================================  ================================================
Bad input                                Failure
=======================================  ================================================
Self-test gate enable tied to 1          ``self_test: 9104 edges, expected 0``
1.2 RTL run at level ``lp``              ``gate mbist.test_gate of the design has no row
                                         in groups.txt``
Low-power RTL run at level ``mbist``     ``gate self_test (mbist.test_gate) is not in the
                                         design``
=======================================  ================================================

On r63's placed database, before the clock tree, the netlist run failed
on the clone rows alone, since the clones do not yet exist there.

12.6 Reset capture check
------------------------

A zero-delay simulation cannot show how the asynchronous fall of a reset
is taken, and sign-off's crossing check does not judge reset-domain
crossings. Its ``reset`` entry of level ``caulk_zf_mbist`` names the
reset synchronizers' own clears (``to``), and it passed on the netlist
before the front end's mend (run r68) as on the mended block (run r70). The own check ``make
mbist-reset-check`` (``tests/crossings/reset_capture.tcl``) stands in. It
reads a database of the level and finds every register that a reset pin
clears through buffers alone and whose clock comes from the other
domain's clock pin. The output of such registers may reach the data or
gate-enable pin of one register at most, outside their own chain, and
neither reset pin may reach a data pin through logic. Scan data and scan
enable pins are left out, as in mode ``func``. The check runs in ``make
mbist-checks`` on the final database and in the CI lane of revision 1.2
on the placed one. Its results are given in the table below.

=====================================  ==========================================================
Netlist                                Result
=====================================  ==========================================================
1.2 before the mend (scan stage)       fails: ``clk_ready_sync`` taken by 34 registers
                                       (``cfg_ack``, ``port_req`` and 32 of ``cfg_rdata``)
1.2 after the mend (scan stage)        passes: taken by ``cfg_ack`` alone
1.2 after the mend (r70, final)        passes: taken by ``cfg_ack`` alone
=====================================  ==========================================================

The released levels share the front end of the netlist before the mend,
and the check is not run for them.


.. ============================================================================
.. plan.rst : Caulk-ZF specification and implementation plan
.. ============================================================================

==========================================
Caulk-ZF Hough z-finder: specification
==========================================

1 Design
========

Caulk-ZF finds the z position and polar angle of a track for the Level-1
track trigger of a drift chamber. It takes a 2D track from the 2D finder
(azimuth, curvature and track ID) with its stereo hits, transforms every hit
into two z candidates, votes each candidate into a Hough histogram of z0
against cot θ, finds the histogram peak, refits a straight line through the
candidates nearest the peak and returns z0 and cot θ. The chip carries four
copies, one for each azimuthal quadrant.

The block is hardened flat on IHP SG13G2 as the level ``caulk_zf``. It runs
at 137 MHz (7.30 ns) on ``clk`` and holds its histogram in eight two-port
256 x 16 SRAMs. The register port runs on its own clock ``cfg_clk``.

The main figures are given in the table below.

===================================  ======================================
Item                                 Value
===================================  ======================================
Compute clock ``clk``                7.30 ns at slow, 1.08 V, 125 C
Configuration clock ``cfg_clk``      20.0 ns, asynchronous to ``clk``
Track interval, eight hits           at most 192 ``clk`` cycles
Latency, last hit to result          at most 288 ``clk`` cycles, lone track
Vote lanes (``LANES``)               8 (4 is the lowest accepted size)
Track slots                          4
Histogram                            32 cot θ columns x 64 z0 bins
Memories                             8 x ``RM_IHPSG13_2P_256x16_c2_bm_bist``
Planned size                         about 42,600 synthesized cells at 8
                                     lanes
Outline                              4:1, at most 2,263,160 um² of die
===================================  ======================================

The planned size replaces the first estimate of about 31,000 cells, which
was made before any synthesis. The first synthesis at both lane counts
gave 42,581 cells at 8 lanes and 40,613 at 4 (run r02). The lane count
moves the size by less than 5%, because most of the area is storage that
this specification fixes in flip-flops (the slot hit contexts and the
layer table) together with the scan flip-flops that the library gives
every register. The outline is the one declared at RTL freeze (3,008.64 x
752.22 um, 52.7% starting utilization).

The track interval is the mean spacing of the results over a stream of
eight-hit tracks. A track whose histogram is empty skips the refit and
leaves early, so a single spacing after such a result can be longer than
the mean.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Every register of the block runs on the rising edge of ``clk``, except the
register port front end, which runs on ``cfg_clk``. The two clocks have no
phase relation. Only the register port crosses between them (section 7).

2.2 Resets
----------

``rst_n`` and ``cfg_rst_n`` are active low. Each is asserted asynchronously
and released through one two-stage synchronizer on its own clock.

The ``clk`` reset is released by one synchronizer at the west entry. Two
registered distribution stages carry it to each of the four zones (west,
bank columns 0 and 1, centre, bank columns 2 and 3). Every path has the same
depth, so every zone leaves reset on the same ``clk`` edge. The raw reset
also clears the synchronizer and the distribution stages, so assertion
reaches every zone at once. The ``clk`` domain leaves reset four ``clk``
edges after ``rst_n`` rises (two synchronizer stages and two distribution
stages).

In test mode (``test_mode`` = 1) each zone's reset is taken from the reset
pin directly, after the last distribution stage, so the reset pins control
every asynchronous reset and no scan flip-flop drives a reset.

The minimum length of each reset is given in the interface specification
(section 6.1).

2.3 Reset of one domain alone
-----------------------------

What a reset of one domain alone does at the ports is given in the
interface specification (section 6.2).

2.4 Modes
---------

The modes are given in the table below.

=========  ===============  =============  ==================================
Mode       ``test_mode``    ``scan_en``    Use
=========  ===============  =============  ==================================
``func``   0                0              normal operation
``shift``  1                1              scan shift, both clocks at 25 MHz
=========  ===============  =============  ==================================

3 Ports
=======

The ports, the track and hit beats, the result word and the flow control
of both streams are given in the interface specification (sections 2 to
4).

4 Number formats and hit transform
==================================

4.1 Formats
-----------

z, z0 and s are signed 16-bit numbers at 1/64 cm. cot θ is a signed Q2.13
number. Every product is truncated toward minus infinity, written
``floor`` below and equal to an arithmetic right shift. Every
intermediate value in sections 4 and 5 is an exact integer, with no wrap
or saturation except where ``mod`` or ``sat16`` is written. Every quotient of
the centroid and the refit rounds to nearest, with ties away from zero,
written ``round``. ``sat16`` limits a value to -32768 to 32767.
Results are bit-exact against the reference model.

4.2 Layer constants
-------------------

Each of the 16 layers has seven constants in the layer table
(interface specification, section 5.2). The
constants are given in the table below.

=========  ========  ==========================================================
Constant   Format    Meaning
=========  ========  ==========================================================
``S0``     signed    arc length at zero curvature, 1/64 cm
``KS``     signed    arc length change with squared curvature
``W0``     unsigned  azimuth of wire 0, 2π/65536 rad
``WP``     unsigned  wire pitch, 2π/1048576 rad
``KP``     signed    azimuth change with curvature
``KZ``     signed    z change with azimuth difference
``KD``     signed    z change with drift distance
=========  ========  ==========================================================

All constants are 16 bits wide.

4.3 Transform
-------------

Each accepted hit of layer L gives its arc length s and its two z
candidates. ``zL`` is the left candidate and ``zR`` the right one.

::

    phi_w = (W0 + floor(wire * WP / 16)) mod 65536
    phi_t = (16 * phi0 - floor(curv * KP / 4096)) mod 65536
    dphi  = phi_t - phi_w, taken mod 65536 as a signed 16-bit number
    zc    = floor(dphi * KZ / 256)
    dz    = floor(drift * KD / 4096)
    zL    = sat16(zc - dz)
    zR    = sat16(zc + dz)
    csq   = floor(curv * curv / 2048)
    s     = sat16(S0 + floor(csq * KS / 4096))

5 Histogram, peak, centroid and refit
=====================================

5.1 Votes
---------

The histogram has 32 columns c (0 to 31) over cot θ and 64 bins b (0 to
63) over z0. Column c stands for cot θ = 256 (2c - 31) in Q2.13. Each cell
holds a 4-bit superlayer mask, and its count is the number of set bits.

Each candidate z of a hit with arc length s and superlayer sl votes once
in every column:

::

    z0   = z - floor(s * (2c - 31) / 32)
    b    = floor((z0 + 4096) / 128)
    vote only when 0 <= z0 + 4096 < 8192

A vote sets bit sl of cell (c, b). Left and right candidates, and the two
hits of one superlayer, therefore count once.

5.2 Peak
--------

The peak is the cell with the highest count. A tie goes to the lowest
column, and then to the lowest bin. When every cell of the track is zero,
the histogram is empty and the result is fixed (5.5).

5.3 Centroid
------------

The centroid is the count-weighted mean of the 3 x 3 neighbourhood of the
peak. A neighbour outside the histogram has count zero. With n(c, b) the
count of cell (c, b) and the sums over the nine cells:

::

    W     = sum n
    cot_c = round(sum n * 256 * (2c - 31) / W)
    z0_c  = round(sum n * (128 b - 4032) / W)

The bin centre is at z0 = 128 b - 4032.

5.4 Refit
---------

For each superlayer with at least one accepted hit, the refit keeps the one
candidate nearest the centroid line. Every candidate of an accepted hit
takes part, including one outside the histogram or saturated, and there
is no distance window:

::

    r = z - (z0_c + floor(s * cot_c / 8192))

The candidate with the smallest ``|r|`` is kept. A tie goes to the lower hit
number, and then to the left candidate. ``mask`` has a bit for each
superlayer with an accepted hit, and n is the number of those bits.
``mask`` is reported whether or not the fit is valid. With
the sums over the kept candidates (s, z):

::

    Ss  = sum s          Sz  = sum z
    Sss = sum s * s      Ssz = sum s * z
    D   = n * Sss - Ss * Ss
    cot = round(8192 * (n * Ssz - Ss * Sz) / D)
    z0  = round((Sss * Sz - Ss * Ssz) / D)

The fit is valid (``fit_ok`` = 1) when n is at least 2, D is not zero and
both quotients, after rounding, lie in -32768 to 32767. Otherwise the result carries
``z0_c`` and ``cot_c`` with ``fit_ok`` = 0. No division is started with a
zero divisor.

5.5 Result
----------

A track whose peak count is zero gives the fixed result: ``count`` 0,
``mask`` 0, ``fit_ok`` 0, ``z0`` 0 and ``cot`` 0. This covers a track
with no hits and a track whose candidates all fall outside the histogram.
Otherwise ``count`` is the peak count and the other fields follow 5.3 and
5.4.

6 Memories, slots and pipeline
==============================

6.1 Histogram memories
----------------------

The histogram of each of the four slots is held in eight banks, one
``RM_IHPSG13_2P_256x16_c2_bm_bist`` each, behind the wrapper
``czf_sram_2p256x16``. The mapping is given in the table below.

==================  ==========================================================
Item                Mapping
==================  ==========================================================
Bank of column c    c mod 8
Word address        {slot[1:0], b[5:0]}
Cell in word        j = c div 8, at bits 4j + 3 to 4j
Port B              reads (votes, scan)
Port A              writes (vote write-back, scan clear, initial clear)
==================  ==========================================================

The macros power up with unknown contents. After the ``clk`` domain leaves
reset, every word of every bank is written to zero (256 cycles) before
``trk_ready`` can rise.

6.2 Slot life cycle
-------------------

A slot holds one track from its header to its result. Slots are taken in
turn (0, 1, 2, 3, 0, ...) and every stage serves them in that order. A
slot passes these states:

1. Free. The header is accepted only when the next slot is free.
2. Filling. Hits are captured, transformed and voted as they come.
3. Voted. The last hit has been transformed and its last vote written.
4. Scanning. The peak search reads the slot's 64 rows in all banks and
   writes each row to zero one cycle after reading it.
5. Fitting. The centroid and the refit run on the slot's hit context.
6. The result is handed to the output register, and the slot is free.

A slot's scan starts only after its last vote has been written, and the
slot is clear when its scan ends. The scan owns every bank for 64 cycles,
and votes wait while it runs.

6.3 Throughput and latency
--------------------------

Each vote lane read-modify-writes one word of its bank per cycle. A
candidate votes in 32 columns, which is 32/``LANES`` cycles in each bank.
The bank time for a track of eight hits (16 candidates) is given in the
table below. It sets the track interval, the mean spacing of the results
over a stream of such tracks (section 1).

==============================================  ==========  ==========
Phase                                           8 lanes     4 lanes
==============================================  ==========  ==========
16 candidates x 32/``LANES`` cycles per bank    64          128
Scan with trailing clear                        64          64
Turnarounds between vote and scan               8           8
Total                                           136         200
Target (128 + 16 x 32/``LANES``)                192         256
==============================================  ==========  ==========

The latency of a lone track, from the transfer of its last hit to
``res_valid``, is given in the table below. Each step ends on the ``clk``
edge that its row names, and the totals are the latency that the
testbench measures at both lane counts.

===============================================  ==========  ==========
Step, to the edge of                             8 lanes     4 lanes
===============================================  ==========  ==========
Remaining transforms and votes, last vote        78          142
Drain and scan start, first scan read            5           5
Scan and gather pipeline, peak to the centroid   69          69
Centroid, centroid to the refit                  8           8
Residuals, selection, sums                       20          20
Numerators and divisions                         37          37
Range check and result word                      2           2
Output, ``res_valid``                            1           1
Total, against 288                               220         284
===============================================  ==========  ==========

7 Configuration
===============

The register port is a four-phase handshake on ``cfg_clk``, passed to
``clk`` through one synchronizer in each direction, with the address and
data as held words. Its handshake, the register map and the rules for
layer table writes are given in the interface specification (section 5).

8 Floorplan and clocking
========================

The outline, macro rows, zones, pins, power grid, clock structure, bank
slices and scan chains are derived in the floorplan document (Caulk-ZF
floorplan, sections 1 to 9) from the first synthesis. The antenna diodes
at the macros are given there too (section 11).

9 Timing budget
===============

9.1 Binding paths
-----------------

The paths expected to bind at the slow corner are given in the table
below, with the plan for each. No multicycle path is used. Crossings and
raw resets are bounded by ``set_max_delay`` of 7.3 ns.

==============================  ===============================================
Path                            Budget and plan
==============================  ===============================================
SRAM read to ``rd_q``           clock to DOUT is 5.07 to 5.39 ns, which leaves
                                about 1.3 ns after derate, setup and
                                uncertainty, so ``rd_q`` follows DOUT with no
                                logic and stands within a few um of it
Write-back to port A            DIN and BM setup is large, so the cycle holds
                                one mux and one OR after ``rd_q``. Hold at the
                                macro inputs is 0.73 to 0.81 ns slow and 0.27
                                to 0.32 ns fast, so every input needs delay
Broadcast to the lanes          one register stage per bank column, at most
                                about 1,100 um per cycle
Gather to the centre            registered at the bank column and again at the
                                centre
Reset release                   one synchronizer at the west, then two
                                registered stages of equal depth per zone
Layer table read                registered before the transform multiplier
Register read of the table      one-hot word select registered in the table,
                                then the AND-OR read registered beside the
                                words, then the way back to the register
                                port, a cycle each
Refit hit walk                  the slot context read and the hit selection
                                have a cycle of their own before the
                                multiplier
==============================  ===============================================

9.2 Clock tree budgets
----------------------

The budgets of the ``clk`` tree follow from the margins of the binding
paths and from what the chip's tree must balance at the two abutting
interfaces. Skew is the spread of the arrivals over every register and
SRAM clock pin, insertion the latest arrival, both with extracted wires
and midway between the early and late arrival, as the port budgets take
them. The margins below were read on the routed block of run r10 by the
clock diagnosis (``flow/clock_diagnosis.tcl``), each as the slack that
the worst path of its kind would have with an ideal clock.

==============================  ============  =====================
Path kind, setup at slow        Margin (ns)   Worst path
==============================  ============  =====================
Register to register            0.49          refit slot number to
                                              the context word
SRAM read to ``rd_q``           1.34          bank 4 ``B_DOUT``
Register to SRAM input          3.43          peak search to bank 5
                                              ``B_ADDR``
Track input to register         1.50          ``trk_valid``
Register to output              3.02          register port to
                                              ``scan_out``
==============================  ============  =====================

Skew at slow. A path whose ends lie at the earliest and the latest sink
loses the whole skew from its setup margin. The skew therefore stays
below the smallest margin, 0.49 ns, less 0.10 ns kept for the change
from one build's extraction and repair to the next: 0.39 ns. (In run r12,
with the rebuilt tree, the smallest margin was 0.47 ns, a register to
register path of the vote sequencer, for which the same rule gives
0.37 ns; its skew of 0.333 ns meets both.)

Skew at fast. At the fast corner the skew is paid in hold: repair puts
delay on the path that joins two sinks apart. That delay costs the same
path about 2.35 times as much at slow (the ratio of the mean insertion at
slow to that at fast, 3.12 to 1.33 ns in r10), where it comes out of the
same 0.39 ns. The skew at fast therefore stays below 0.39 / 2.35:
0.17 ns.

Skew at typical. The typical corner lies between, at the ratio of the
mean insertions (1.97 to 3.12 ns): 0.25 ns.

Insertion. The chip's tree balances the block's mean arrival against the
registers of the 2D finder and the decision block. What it cannot
balance is taken from the interface paths:

- 5% early and 5% late derate on the two clock paths that the chip does
  not share, the block's insertion on one side and the chip's matching
  delay on the other, together about 10% of the insertion;
- the chip's matching delay, built of the same cells but of other wires,
  tracking the insertion across the corners only to about 5% of it.

Each port path of ``clk`` therefore carries 15% of the latest insertion
as slack, at every corner, for setup and for hold. Setup leaves this
easily (1.50 ns at slow in r10, 1.00 ns in r12 after the hold repair
below, against 0.58 ns for 3.85 ns). Hold does not by itself: the
interface's minimum delays (0.1 ns in, 0.0 ns out) left 0.12 ns at fast
in r10. The flow therefore repairs hold on the ``clk`` ports against
minimum delays 0.25 ns lower, and the insertion stays at or below
0.25 / 0.15 = 1.67 ns at fast, taken as 1.65 ns. The same tree lies at
2.35 times that at slow and 1.48 times at typical (r10's mean
insertions), which gives 3.87 and 2.44 ns, taken as 3.85 and 2.40 ns.

``cfg_clk`` drives 86 registers in the west zone, and every path on it
leaves several nanoseconds, so no path bounds its skew. Its limits keep
the tree to what such a small tree gives, so that a broken tree shows:
0.10 ns of skew, and an insertion of 1.00, 0.70 and 0.50 ns at slow,
typical and fast. Its ports carry the same 15% share, 0.08 ns at fast
or less, within the 0.12 ns that the interface leaves.

The budgets are given in the table below. The clock check of
``make checks`` holds the routed block to them at each corner in both
modes, and checks the 15% share at the ports.

=======================  ==========  ==========  ==========
Budget                   slow        typical     fast
=======================  ==========  ==========  ==========
``clk`` skew             0.39 ns     0.25 ns     0.17 ns
``clk`` insertion        3.85 ns     2.40 ns     1.65 ns
``cfg_clk`` skew         0.10 ns     0.10 ns     0.10 ns
``cfg_clk`` insertion    1.00 ns     0.70 ns     0.50 ns
Port slack               15% of the  15% of the  15% of the
                         insertion   insertion   insertion
=======================  ==========  ==========  ==========

10 Revision 1.1
===============

10.1 Change
-----------

Revision 1.1 adds the minimum superlayer count: the register
``MIN_COUNT`` (0x006) and the ``accept`` bit of the result word, as the
interface specification gives them (sections 1.1, 4.3 and 5.2). The
decision block takes one accept bit from each quadrant, and a quadrant
with a dead superlayer must run with a lower minimum than the others, so
the count is set per block.

``min_count`` is three flip-flops in ``czf_cfg_regs`` in the west zone,
and its read joins the register read word there. ``accept`` is a flip-flop
beside the result register in ``czf_res_out`` in the centre zone, next to
the south result pins. It is loaded with the result word, so it holds
under back-pressure. The path from ``min_count`` to ``accept`` runs about
1,900 um, longer than the 1,100 um per cycle of section 9.1, but it
carries only a 3-bit compare into a register that is loaded at most once
in 136 cycles, and it is timed as an ordinary register path with no
exception. The tie cell of ``res_data[48]`` goes, and the pin gets a port
buffer driven from ``accept``. The new output path gets the same hold
repair at the ``clk`` ports as 1.0 (section 9.2).

10.2 ECO method
---------------

Revision 1.1 is made as a functional ECO on the routed 1.0 block, so that
the chip keeps the 1.0 floorplan, pins, power grid and clock tree. The
1.0 sources (RTL, testbench, model, cases, constraints and flow) stay as
they are, and ``make`` rebuilds the 1.0 block from them unchanged. The
change is held as patches to the RTL, the model, the testbench and the
case results, which ``make eco-src`` applies to a copy of the sources.
``make eco-synth`` synthesizes the patched RTL with the 1.0 settings, and
that netlist is the reference of the equivalence check of revision 1.1.

The ECO stages work on a copy of the final 1.0 database and save a
database after each step:

1. The fill cells are removed, so that new cells find free sites (the
   block has no decap cells).
2. The fan-in cones of the changed registers are copied from the patched
   netlist. Those registers are the four new ones and the read word bits
   2:0, since address 0x006 is read there and bit 0 of ``ID`` changes.
   Register names match between the netlists, synthesis buffers are
   passed through, and the cones end at 1.0 registers, ports and the
   SRAMs. The 1.0 cells left without loads are removed. The new cells are
   placed at the mean of what they connect to and legalized with every
   1.0 cell locked.
3. Each new flip-flop is hooked to an existing ``clk`` leaf net that has
   fewer than eight sinks, is not behind a clock gate and whose sinks
   arrive inside the spread of the block's ``clk`` arrivals at slow and
   at fast (20 ps inside either end), and is placed beside that leaf's
   sinks. No clock buffer is added. The new flip-flops are scan
   flip-flops, stitched into the ``clk`` chain of the nearest 1.0
   flip-flop, behind it. The chain order is written beside the database.
4. Slew, capacitance, fanout and setup are repaired on the patch's nets
   on placement estimates, with every other net and cell held.
5. The touched nets are routed again, with antenna repair.
6. Setup, hold and electrical limits are judged on extracted wires for
   every path through a new cell, and repaired on the patch's nets if they
   fail, with hold to 0.04 ns and the ``clk`` port hold against minimum
   delays 0.25 ns lower, as in 1.0.
7. The fill is placed again, and the final database, its parasitics and
   the GDS are written.

Cells copied from the patched netlist are named ``eco_patch_N`` and the
port buffer ``eco_patch_port_buffer_N``. Cells that a repair adds,
buffers and antenna diodes, are named ``eco_fix_STAGE_N``. A 1.0 cell that
a repair resizes is given its own master back.

10.3 Frozen layout
------------------

Sign-off of revision 1.1 compares the final layout with the final 1.0
database and keeps the items in the table below.

================  ===============================================================
Kept              Exceptions and reason
================  ===============================================================
Ports, pins and   none
pin order
Outline           none
Placement         the cells that the patch leaves without loads are removed:
                  the old cones of the read word bits 2:0 and the tie cell of
                  ``res_data[48]``, 31 cells listed by name. Fill is placed
                  again, and new cells take free sites. No 1.0 cell is moved
                  or resized
Clock tree        the four new flip-flops are added as sinks of 1.0 leaf nets.
                  No clock buffer is added, moved or resized
================  ===============================================================

Sign-off counts neither fill cells nor added cells as changes of the
placement, so the copied and repair cells need no exception there.

10.4 ECO goals
--------------

The goals of the ECO are ceilings set from the patch before the ECO
stages run. The cone description that ``make eco-cones`` writes from the
patched netlist gives 4 registers and 82 cells, and 1 port buffer
replaces a tie cell, which makes 87 cells. Its cones, swept against the
1.0 netlist, leave 30 cells without loads, and the tie cell makes 31
removed cells. The patch touches 225 nets of the block: new nets, 1.0
nets that gain a load, the scan links, reset, scan enable and clock leaf
nets of the new flip-flops, and the nets of removed cells. The router may
also move wires of neighbouring nets, so twice that number is allowed.
Repair may add at most one cell for each copied cell.

=====================  =========  =================================================
Figure                 Ceiling    Derivation
=====================  =========  =================================================
Cells added            174        87 copied cells and at most 87 repair cells
Cells removed          31         the swept cones and the tie cell
Cells resized          0          repair sizes only new cells
Cells moved            0          1.0 cells are locked
Nets rerouted          450        twice the 225 nets that the patch touches
=====================  =========  =================================================

11 Speed grade 150 MHz
======================

The 150 MHz grade is revision 1.1's RTL, unchanged, implemented a second
time with ``clk`` at 6.66 ns. Its sign-off level is ``caulk_zf_150``. The
grade keeps the outline of release 1.0 with the same pins, macro places
and slice sites, so a chip can take either grade in the same slot. The
137 MHz levels ``caulk_zf`` and ``caulk_zf_eco`` stay as released.

11.1 Targets
------------

The targets of the grade are given in the table below beside those of the
137 MHz levels.

==========================================  =======================  =======================
Item                                        137 MHz                  150 MHz
==========================================  =======================  =======================
``clk`` period, setup at slow               7.30 ns                  6.66 ns
Stream port delays, input and output        2.9 ns                   2.65 ns
Bound on crossings and reset inputs         7.3 ns                   6.66 ns
Track interval, eight hits                  at most 192 cycles       at most 192 cycles
Latency, last hit to result                 at most 288 cycles       at most 288 cycles
Outline, pins, macro places, slice sites    3,008.64 x 752.22 um     the same, with LEF pins
                                                                     equal to revision 1.1's
Starting utilization                        52% within 2             53% within 2 (11.5)
Function and ``ID``                         revision 1.0             revision 1.1
                                            (0x435A0100) or 1.1      (0x435A0101)
                                            (0x435A0101)
==========================================  =======================  =======================

Hold is checked at the fast corner against the same period. The abutting
blocks keep the share of the period that they have at 137 MHz, 39.7%
(2.9 of 7.30 ns). At 6.66 ns that share is 2.646 ns, which is rounded up
to 2.65 ns for the stream ports. The interval and the latency are counted
in ``clk`` cycles, so the 136 and 220 cycles measured on revision 1.1 take
906 ns and 1,465 ns at 150 MHz.

The other targets stay as in the 137 MHz grade:

- ``cfg_clk`` at 20 ns, asynchronous to ``clk``
- 11 ns on the register port
- setup uncertainty of 0.22 ns on ``clk`` and 0.6 ns on ``cfg_clk``, hold
  uncertainty of 0.05 ns
- scan shift at 25 MHz
- static IR drop of 2% per rail
- signals on Metal1 to Metal5, the power grid on Metal5 and TopMetal1

11.2 Bound on the test pins
---------------------------

The flow's own constraints (mode ``flow``) do not hold ``test_mode`` and
``scan_en`` by case analysis, so that repair sees the shift paths. The
137 MHz build bounds the spread of both pins to the scan multiplexers,
clock gates and reset bypass at one ``clk`` period. The final log of
release 1.0 shows these paths at -0.55 ns, although no sign-off mode
times them at the functional clock, since ``func`` and ``shift`` hold
both pins constant.

The grade bounds the two pins by the way scan is run. Both are driven
with the 10 ns budget of the scan ports and have the rest of one 40 ns
shift period (25 MHz) to settle at every scan multiplexer, clock gate and
reset bypass. The bound is therefore 30 ns, and repair stays on the
``func`` paths. The figure is set in ``constraints/grade_150.sdc``, which
is read ahead of ``constraints/caulk_zf.sdc``. The 137 MHz levels keep
their bound of one period as released.

11.3 Paths at 6.66 ns
---------------------

Run r22 timed the routed block of release 1.1 (the build of run r18) with
the grade's constraints, on its extracted wires at the slow and fast
corners, using ``flow/endpoints.tcl`` and the clock diagnosis
(``flow/clock_diagnosis.tcl``). The worst setup path of each kind at slow
is given in the table below beside the same kind at 7.30 ns (runs r12 and
r18). Each figure is the slack in ns, followed by the ideal margin where
the path has one.

==========================  ================  ================  ====================================
Path kind, setup at slow    At 7.30 ns        At 6.66 ns        Worst path at 6.66 ns
==========================  ================  ================  ====================================
Register to register        +0.497 / 0.470    -0.143 / -0.170   vote sequencer, ``vs_slot[1]`` to
                                                                ``hit_z[5]``
SRAM read to ``rd_q``       +1.320 / 1.341    +0.680 / 0.701    bank 4 ``B_DOUT[10]`` to
                                                                ``rd_q[10]``
Register to SRAM input      +3.468 / 3.466    +2.828 / 2.826    peak search to bank 5 ``B_MEN``
Track input to register     +1.002            +0.612            ``trk_valid``
Register to output          +2.432            +1.998            register port to ``scan_out[11]``
==========================  ================  ================  ====================================

One endpoint fails at slow, in the vote sequencer, by 0.143 ns. The
register paths of the grade need 0.45 ns of ideal margin (11.4), and 54
register endpoints lie below 0.45 ns of slack. Of these, 7 lie in the vote
sequencer (worst -0.143 ns), 45 in the refit (worst +0.015 ns) and 2 in
the register block (worst +0.425 ns, from ``buffer_head`` of the track
input to ``drop_count``). Every other unit keeps 0.45 ns or more.

No hold endpoint fails at fast. The worst hold slacks are +0.061 ns
between registers (0.107 ns with an ideal clock), +0.069 ns into the SRAM
inputs (0.084 ns), +0.119 ns from the track and register port inputs,
+0.149 ns to the register port outputs and +1.773 ns on the SRAM read.

11.4 Clock tree budgets
-----------------------

The rule of section 9.2 keeps the skew at slow below the smallest ideal
margin of the binding paths, less 0.10 ns. It cannot be applied as it
stands at 6.66 ns. The smallest margin is that of the register paths,
which the grade has to close from below zero, and a margin near 0 ns
gives a negative skew budget. The budgets of the grade are therefore
derived again for each kind of path.

SRAM read. The path from ``B_DOUT`` to ``rd_q`` joins a macro to its own
slice registers, and the macro's read clock pin ``B_CLK`` and the clock
pins of that slice hang on one branch of the tree. Its skew is local to
that branch and is budgeted there. The ideal margin of 0.70 ns less the
0.10 ns reserve gives 0.60 ns at slow. Typical and fast are scaled by the
latest arrivals of the 1.0 tree (1.90 and 1.27 against 3.00 ns), which
gives 0.38 and 0.25 ns.

Register paths. The global skew is taken over the register clock pins
alone, without the SRAM clock pins. It is budgeted at 0.35 ns at slow,
just above the 0.333 ns that the 1.0 tree gave. The same ratios as in
section 9.2 give 0.22 ns at typical and 0.15 ns at fast. A register path
then needs an ideal margin of that skew plus the reserve, 0.45 ns at
slow. The worst register path of the released netlist has -0.170 ns at
6.66 ns, so it must gain 0.62 ns, about 9% of its delay. Paths from
registers into the SRAM inputs keep 2.83 ns of ideal margin, far more
than the tree's skew, and set no budget.

Insertion. Each ``clk`` port path carries 15% of the latest insertion as
slack (section 9.2). With the 1.0 tree's 3.00 ns that share is 0.45 ns,
and the track input keeps +0.61 ns at 6.66 ns, so the insertion is held
close to that of the 1.0 tree. The budgets are 3.20, 2.05 and 1.40 ns at
slow, typical and fast, which is 7%, 8% and 10% above the 1.0 tree's
3.00, 1.90 and 1.27 ns. At 3.20 ns the share is 0.48 ns. Whether the
``clk`` ports keep that share with these insertions is covered by finding
G2 of the Caulk-ZF design review (section 5).

The 1.0 flow repairs hold on the ``clk`` ports against minimum delays
0.25 ns lower than the interface figures (section 9.2), and its setup at
the ports was never short of the share. At 6.66 ns it is: on the grade's
first routed block (run r30) the track input kept 0.366 ns, with its
capture register 0.32 ns ahead of the mean arrival. The grade's flow
therefore also repairs setup on the stream ports against maximum delays
0.48 ns higher than 2.65 ns. Sign-off's modes time the interface figures.

The ``cfg_clk`` budgets and the 15% share at the ports stay as in section
9.2. The budgets of the grade are given in the table below. The clock
check (``make g150-clock-check``) holds the routed grade to them at each
corner in both modes, and checks the 15% share at the ports.

===================================  ==========  ==========  ==========
Budget                               slow        typical     fast
===================================  ==========  ==========  ==========
``clk`` skew, register clock pins    0.35 ns     0.22 ns     0.15 ns
``clk`` skew, ``B_CLK`` to ``rd_q``  0.60 ns     0.38 ns     0.25 ns
``clk`` insertion                    3.20 ns     2.05 ns     1.40 ns
``cfg_clk`` skew                     0.10 ns     0.10 ns     0.10 ns
``cfg_clk`` insertion                1.00 ns     0.70 ns     0.50 ns
Port slack                           15% of the  15% of the  15% of the
                                     insertion   insertion   insertion
===================================  ==========  ==========  ==========

11.5 Synthesis, size and utilization
------------------------------------

The grade synthesizes the revision 1.1 sources with its own settings
(``flow/grade_150.mk`` and ``flow/grade_synth.tcl``). The units whose
register paths lie below the 0.45 ns margin at 6.66 ns are the vote
sequencer (``czf_vote_seq``), the refit (``czf_refit``) and the register
block (``czf_cfg_regs``). They are mapped by ORFS's delay script against
the slow corner. Every other unit keeps the area script of release 1.0,
because its paths already keep the margin. The hierarchy is kept. Neither
script reads ABC's delay target, so the netlist is the same at any
target. Yosys's own script, which maps to the target, made the refit's
accumulator slower at 5.1 ns (run r26), and the refit's two dividers,
mapped for delay, grew by half and came out slower after placement (run
r28), so they keep the area script.

Placement repairs setup to the 0.45 ns ideal-clock margin. The repair's
buffers that drive or are driven by another of its buffers are then
removed, since it strung 40 in a row on a divider path (run r24), and the
paths are repaired again by sizing, pin swaps and cloning (run r27).

The size at the first synthesis (run r23, the netlist that the flow
keeps) is given in the table below beside that of release 1.0. Areas are LEF areas. The cells at the
floorplan are counted without the buffers that ABC inserts, which the
floorplan stage removes, and with one tie cell for each load.

=======================================  ==============  ==============
Item                                     Release 1.0     Grade, r23
=======================================  ==============  ==============
Synthesized cells                        44,446          44,627
Synthesized cell area                    719,201 um²     730,675 um²
ABC buffers, removed at the floorplan    2,779           3,246
Cells at the floorplan                   42,983          42,696
Cell area at the floorplan               688,046 um²     695,933 um²
Starting utilization                     52.7%           53.1%
=======================================  ==============  ==============

The cell area at the floorplan is 1.1% above that of release 1.0. The
synthesized areas of the delay-mapped units are given in the table below.

=================================  ==============  ==============
Unit                               Revision 1.1    Grade, r23
=================================  ==============  ==============
Refit (``czf_refit``)              67,444 um²      77,948 um²
Register block (``czf_cfg_regs``)  16,147 um²      17,053 um²
Vote sequencer (``czf_vote_seq``)  8,999 um²       8,774 um²
=================================  ==============  ==============

In the same outline (3,008.64 x 752.22 um, core 2,178,115 um²) the grade
starts at (695,933 + 460,164) / 2,178,115 = 53.1%. Its target is 53%
within 2. The target is the grade's own, because the outline is fixed by
the 137 MHz grade and by the chip's slot, not by the grade's cells. The
52% target of release 1.0 derived the outline (Caulk-ZF floorplan,
section 2). Congestion along the SRAM rows is read at global route before
the first detailed route. After routing the grade must stay within the
70% that the final check allows. After routing (run r31) the grade
stands at 65.0%, with 41,348 logic cells and 55,008 placed cells
(956,296 um² of cells with the clock tree, repair buffers, taps and
diodes), against 64.1%, 41,634 and 53,913 for release 1.0.

The cell setting of the locked limits stays at 62,000, as for 137 MHz.
It is twice the first estimate of the block, because synthesis settings
alone can move the count by half.

11.6 Ceiling of the SRAM read
-----------------------------

The SRAM read bounds any grade of this memory arrangement. Clock to
``DOUT`` is 5.07 to 5.39 ns at slow, and with the 5% derate the read's
ideal margin reaches zero at a period of 5.96 ns (168 MHz). With the
0.10 ns reserve of 11.4, no grade beyond about 165 MHz is possible.

11.7 Power
----------

The dynamic power scales with the clock. The func workload power of
revision 1.1 (run r18) and the power expected at 150 MHz before the
grade's own sizing are given in the table below. The 150 MHz figures are
estimates.

==========  ========================  ========================
Corner      Revision 1.1, 137 MHz     Expected at 150 MHz
==========  ========================  ========================
slow        40.28 mW                  about 44 mW
typical     49.28 mW                  about 54 mW
fast        60.56 mW                  about 66 mW
==========  ========================  ========================

The static drop of the grid is expected near 0.1%. Measured by
sign-off's power check on the grade's routed block with the workload at
6.66 ns (run r32), the power is 45.34, 55.51 and 68.17 mW at slow,
typical and fast, 3% above the scaled estimate, and the static drop
0.121% on VDD and 0.103% on VSS.

11.8 Build and sign-off
-----------------------

The level ``caulk_zf_150`` is configured in ``signoff/caulk_zf_150.toml``
with the locked limits ``signoff/caulk_zf_150.limits.toml``. The make
targets ``g150-*`` build it in ``build/g150`` from the sources that
``make eco-src`` writes. The flow reads ``constraints/grade_150.sdc``
ahead of ``constraints/caulk_zf.sdc``, and the sign-off modes ``func``
and ``shift`` read it between the mode file and
``constraints/caulk_zf.sdc``.

The project's own checks run on the grade with the targets given in the
table below.

=============================  ==============================================
Check                          Target on the grade
=============================  ==============================================
Scan shift simulation          every chain shifts
Four-state simulation          revision 1.1 (``ID`` 0x435A0101)
Slice check                    the slice sites of releases 1.0 and 1.1
Clock check                    the budgets of 11.4
Floorplan and final targets    53% within 2 at the floorplan, 70% at most
                               after routing
Pin table                      equal to revision 1.1's LEF
=============================  ==============================================

The RTL is not changed for the grade. If the register paths cannot be
closed by implementation after three different, well-founded attempts,
the grade stays pending with its best slack, and its run record names the
RTL change that its worst paths call for.

12 Compact derivative
=====================

The compact derivative is revision 1.1's netlist placed and routed again
at 137 MHz, for a chip with less room, in a slot of the same 4:1 shape
that is 10.9% smaller than the outline of release 1.0. Its sign-off level
is ``caulk_zf_compact``. The floorplan is derived again from the data
flow, with the rules of release 1.0 wherever the slot allows them, and is
given beside 1.0's in the floorplan document (Caulk-ZF floorplan, section
10). The released levels ``caulk_zf``, ``caulk_zf_eco`` and
``caulk_zf_150`` stay as they are.

12.1 Targets
------------

The targets of the compact derivative are given in the table below beside
those of revision 1.1.

=============================  ===============================  ===============================
Item                           ``caulk_zf_eco`` (1.1)           ``caulk_zf_compact``
=============================  ===============================  ===============================
Outline                        3,008.64 x 752.22 um             slot of 2,840 x 710 um (4:1)
Die area (``die_area_um2``)    at most 2,263,160 um²            at most 2,016,400 um²
Starting utilization           52.7%                            59.6% (12.2)
Utilization after placement    at most 65%                      at most 70% (12.5)
Utilization after routing      at most 70%                      at most 75% (12.5)
Pins                           sides, order, layers and         the same (12.6)
                               pitches of release 1.0
Netlist                        patched RTL synthesized with     the netlist that
                               the settings of release 1.0      ``caulk_zf_eco`` names
=============================  ===============================  ===============================

Every other target is that of revision 1.1: the function and ``ID``
(0x435A0101), the clocks, the port budgets and uncertainties, the modes,
the static IR drop, the routing layers, the track interval and latency,
and the slice rule. The level is configured in
``signoff/caulk_zf_compact.toml``, which includes the locked limits
``signoff/caulk_zf_compact.limits.toml``.

12.2 Outline and macro rows
---------------------------

With the margins of release 1.0, 24 sites (11.52 um) in x and 3 rows
(11.34 um) in y, the slot snaps to the core given in the table below.

=======================  ==============================================
Item                     Value
=======================  ==============================================
Die                      2,840.00 x 710.00 um, 2,016,400 um²
Core                     2,816.64 x 684.18 um, 1,927,089 um²
Core corners             (11.52, 11.34) to (2,828.16, 695.52) um
Sites and rows           5,868 sites, 181 rows
=======================  ==============================================

The macros (419.95 x 136.97 um) keep the rules of release 1.0. Each pin
edge lies on a row boundary 37 rows (139.86 um) from the core edge, which
puts the north row (R0) at y 555.66 and the south row (MX) at y 14.23. The
bank columns stand at x 100.32, 540.48, 1,938.24 and 2,378.40. The two
columns of each pair keep 1.0's step of 440.16 um and gap of 20.16 um, and
column 3 stands as far from the east core edge as in 1.0.

The slot is about 170 um shorter than 1.0's outline, and the whole loss
comes out of the centre, which runs from x 960.43 to 1,938.24 (977.81 um,
against 1,146.77 um in 1.0). The band between the keep-outs keeps 103
rows (389.34 um), against 115 in 1.0.

The cells of the 1.1 netlist after synthesis, without the buffers that
ABC inserts, take 688,287 um², and the macros 460,164 um² (floorplan
stage, run r40). Over the compact core they start at (688,287 + 460,164) /
1,927,089 = 59.6%. The starting utilization is set by the slot, not by
the cells. The 52% target from which release 1.0 derived its outline
(Caulk-ZF floorplan, section 2) does not apply.

12.3 Zones after scan
---------------------

The zones keep the order of release 1.0 along x. The floorplan stage
(``flow/floorplan.tcl``) writes a zone report, ``2_1_floorplan.zones``,
which sets each zone's cell area after scan replacement against the
zone's free rows, with every flip-flop counted as its scan twin. The
report is the same in every run of the compact. That of run r40 is given
in the table below, with the layer table counted in column 1.

==========  =======================  ================  ================  =========
Zone        x (um)                   After scan (um²)  Free rows (um²)   Density
==========  =======================  ================  ================  =========
West        11.52 to 100.32          27,886            57,783            48.3%
Column 0    100.32 to 530.38         38,970            167,438           23.3%
Column 1    530.38 to 960.43         215,322           167,438           128.6%
Centre      960.43 to 1,938.24       437,546           663,039           66.0%
Column 2    1,938.24 to 2,368.30     39,884            167,438           23.8%
Column 3    2,368.30 to 2,798.35     41,027            167,438           24.5%
East        2,798.35 to 2,828.16     0                 11,606            0%
Core                                 800,635           1,402,179         57.1%
==========  =======================  ================  ================  =========

The units of the 1.1 netlist, after the ABC buffers are removed and
before scan replacement, are given in the table below as the floorplan
stage of run r40 reports them, by the zone that release 1.0 gave them.

==============  ==============================  ============
Zone            Unit                            Area (um²)
==============  ==============================  ============
West            ``cfg_port``                    6,606
West            ``cfg_regs``                    16,395
West            ``clk_reset_sync``              105
West            ``cfg_reset_sync``              105
West            top level                       610
Bank columns    ``g_bank``, eight banks         62,502
Bank columns    ``g_lane``, eight lanes         75,446
Centre          ``trk_in``                      26,552
Centre          ``slot_ctx``                    131,265
Centre          ``layer_table``                 146,248
Centre          ``hit_xform``                   40,739
Centre          ``vote_seq``                    8,268
Centre          ``peak_search``                 68,528
Centre          ``centroid``                    14,285
Centre          ``refit``                       86,699
Centre          ``res_out``                     3,934
==============  ==============================  ============

The centre's units take 526,517 um². Counted by the rule of release 1.0,
over the centre's full height within its side keep-outs (655,300 um²),
they fill 80.3% before scan, where 1.0's zones were sized for 60% at
most. The layer table therefore leaves the centre. With scan it takes
176,000 um², against the estimate of about 123,000 um² on which the
compact was planned. That is 5% more than the whole band of column 1
(167,438 um² of free rows), so the table cannot stand in column 1 alone.

During global placement the table is held by a placement region, which
the global placement stage (``flow/global_place.tcl``) makes over the
band of the bank columns that ``LAYER_TABLE_COLUMNS`` names, 0 and 1 for
the compact. The global placer keeps every other cell out of a region,
and repair buffers join none. The region therefore leaves 14 rows
(52.92 um) free along each macro row for the slices, the lanes and the
repair buffers. It starts at the west keep-out of column 0 (x 90.32) and
runs east until it holds the table at a fill of 0.55. The region of run
r37 is given in the table below.

=======================  ==============================================
Item                     Value
=======================  ==============================================
x                        90.32 to 1,168.88 um
y                        211.68 to 495.18 um
Lane strips              14 rows (52.92 um) along each macro row
Members                  7,775 cells of the layer table, 168,195 um²
                         after scan
Fill                     0.55
=======================  ==============================================

The region holds only through global placement, and the stage removes it
once global placement ends. Legal placement also keeps every other cell
out of a region, and in run r38 it failed on 102 cells that had to stand
beside the table, among them the buffers of the table's gated word clocks
and the placement stage's repair buffers on its nets. Legal placement,
the clock tree and repair therefore treat the band like any other.

The region reaches 208 um into the centre's band. The table's 112
constant registers are left out of it, so the placer puts them between
the table and the hit transform that they feed. The table is written
from the register port in the west zone and read by the hit transform
through its registered constants, so its write path runs where it ran in
release 1.0. In run r40, 84% of the table's cell area stands in the bands
of columns 0 and 1 (48% in column 1 and 36% in column 0). The other 16%
stands in the centre, which holds the constant registers and the
region's part of the centre's band.

The slot contexts stay whole in the centre, between the vote sequencer
and the refit, because their reads are combinational on the block's worst
register paths (12.8). No region holds them. Their connections keep them
there, and in run r40 99% of their area stands in the centre, between x
1,250 and 1,947 um. The rest of the centre's cells spill into the band of
column 2, which its lanes fill to 24% only. The peak search stands 78% in
that band (run r40).

12.4 Placement density, padding and repair
------------------------------------------

The movable cells after scan come to 745,259 um² in the placer's count
without padding (run r37), against about 1,375,000 um² of free rows
outside the macros, keep-outs and slices, a ratio of 0.54. Release 1.0's
padding of one site on each side would add about 156,000 um² and bring
the ratio to about 0.66, above 1.0's density of 0.60, so the placer
aborts with 1.0's settings. The placer's allowance for pin density adds a
further 59,643 um².

The compact therefore places at a density of 0.70 without padding. In
run r37 the placer starts the top level at 60.5% of its space and the
layer table region at 57.2%.

A first attempt (run r36), with the region over the whole band of columns
0 and 1, lanes included, at a fill of 0.62, diverged (overflow 0.198).
Legal placement then left 488 cells that it could not place, with west
units pushed over the macro rows. With the lane strips and a fill of 0.55
(run r37), global placement converged at iteration 944 and every cell was
placed legally.

Without a margin, placement ended at +0.228 ns with ideal clocks at slow
on the refit's slot select to the context word (run r37), and at
+0.200 ns in run r39. By the rule of section 9.2 the latter leaves a skew
budget of 0.10 ns at slow, below the 0.230 ns that the tree of run r39
gave on placement estimates. Placement therefore repairs setup to an
ideal-clock margin of 0.55 ns (``PLACE_SETUP_MARGIN`` in
``flow/compact.mk``), so that the skew budget at slow, that margin less
0.10 ns, covers the tree.
The mechanism is that of the 150 MHz grade, which repairs to 0.45 ns
(11.5). Trials on the global placement of run r39 ended at 0.458 ns with
a margin of 0.45 ns and at 0.551 ns with 0.55 ns, with the design area
unchanged (1,329,609 and 1,329,649 um², against 1,329,561 um² without a
margin). Run r40 places at +0.551 ns with 1,329,649 um².

The placed zone densities of run r40, the cell area of each zone over its
free rows, are given in the table below beside those of the floorplan
stage (12.3).

==========  ==============  ==============
Zone        Floorplan       Placed, r40
==========  ==============  ==============
West        48.3%           46.2%
Column 0    23.3%           58.3%
Column 1    128.6%          71.1%
Centre      66.0%           65.9%
Column 2    23.8%           67.6%
Column 3    24.5%           43.7%
East        0%              2.3%
==========  ==============  ==============

The layer table is spread over columns 0 and 1, and column 2 takes the
centre's spill. The centre stays at its floorplan density with the slot
contexts in it.

12.5 Utilization ceilings
-------------------------

The placed design area of release 1.0 (1,329,986 um² in its release
build) is 69.0% of the compact core, and the compact places at 69.0%
(1,329,649 um², run r40). The routed area of revision 1.1, 64.1% of 1.0's
core (1,396,172 um²), is 72.5% of the compact core.

The ceiling after routing is 75%, which leaves 2.5 points over the growth
of revision 1.1. The ceiling after placement is 70%, one point over the
measured placement. It leaves 5 points for the clock tree, hold buffers
and diodes, where release 1.0 grew by 3.4 points of this core from
placement to routing. The routed compact stands at 72.4% (1,395,687 um²,
run r40), also 3.4 points above its placement.

12.6 Pins
---------

The pins keep the sides, order, layers and pitches of release 1.0
(Caulk-ZF floorplan, section 5). They lie on Metal4 on the north and
south edges and on Metal3 on the west edge, at 4.80 um for the streams,
10.08 um for the clocks and resets, 3.36 um for the register port and
5.04 um for test. The stream groups are centred on the centre zone, at x
1,449.34. The west groups stand about the middle of the west edge (y 355)
as in 1.0, with the clocks and resets at the middle, the register port
190 um above it and test 150 um below.

12.7 Power grid
---------------

The grid keeps the rules of release 1.0 (Caulk-ZF floorplan, section 6)
and is found by query on the new core. Metal1 carries the rails. Metal5
carries stripes of 2.0 um at a pitch of 30.24 um from an offset of 6.0
um, which join the macros' Metal4 supply pins. TopMetal1 carries stripes
of 2.2 um at a pitch of 75.6 um from an offset of 13.6 um, and these are
the block's supply pins.

12.8 Clock tree and budgets
---------------------------

The clock tree stage builds the trunk, splits and taps of release 1.0,
found by query on the new macro places. The trunk is shorter, because the
centre is. The buffers that the tree's balance and leaf trim added in run
r40 are given in the table below beside those of release 1.0 and the
150 MHz grade (run r32).

=======================  ==============  ==============  ==============
Buffers                  Release 1.0     150 MHz grade   Compact, r40
=======================  ==============  ==============  ==============
Group balance            380             352             281
Leaf trim                104             778             371
=======================  ==============  ==============  ==============

The group balance took three rounds and left the group means at slow
between 2.643 and 2.738 ns. The leaf trim gave buffers to 321 of the
1,417 leaves in its first round. The groups are balanced at slow only. At
fast the centre's branch has a mean arrival of 1.192 ns and bank 2's of
1.292 ns.

The worst register paths of revision 1.1 run from a slot select through
the combinational slot context read. Their ideal-clock margins at slow
are given in the table below. The compact's placed figures are those of
the placement stage, the refit's routed figure that of the clock
diagnosis (``flow/clock_diagnosis.tcl``), and the vote sequencer's routed
figure that of ``flow/endpoints.tcl`` with ideal clocks.

==================================  ==============  ============  ============
Path, ideal margin at slow          Release 1.0     Compact,      Compact,
                                    (9.2)           placed, r40   routed, r40
==================================  ==============  ============  ============
Refit slot select to the context    0.49 ns (r10)   0.551 ns      0.787 ns
word (``refit/rf_slot`` to
``refit/word``)
Vote sequencer slot select to       0.470 ns (r12)  above 1.5 ns  1.259 ns
``hit_z`` (``vote_seq/vs_slot`` to
``vote_seq/hit_z``)
==================================  ==============  ============  ============

The placed refit path stands at the margin to which placement repairs it
(12.4). ``flow/endpoints.tcl`` gives the routed refit path 0.865 ns with
ideal clocks. Both paths keep more margin than in release 1.0, so the
layer table's move out of the centre costs them nothing.

The budgets of section 9.2 rest on the margins of the 1.0 layout, so the
compact's budgets are derived again by the rule of that section from its
own clock diagnosis. The margins that the diagnosis gave on the routed
block of run r40 are given in the table below. The two port paths have no
ideal margin, and their slack is given.

==============================  ============  ===================================
Path kind, setup at slow        Margin (ns)   Worst path
==============================  ============  ===================================
Register to register            0.787         ``refit/rf_slot[0]`` to
                                              ``refit/word[46]``
SRAM read to ``rd_q``           1.332         bank 3 ``B_DOUT[10]``
Register to SRAM input          3.341         peak search to bank 6 ``B_MEN``
Track input to register         0.738         ``trk_valid`` (slack)
Register to output              2.308         lane 3 to ``scan_out[1]`` (slack)
==============================  ============  ===================================

Skew at slow. The skew stays below the smallest margin, 0.738 ns at the
track input, less the 0.10 ns reserve. That gives 0.638 ns, taken as
0.63 ns.

Skew at typical and fast. The mean insertions of the clock check of run
r40 are 2.705, 1.707 and 1.153 ns at slow, typical and fast. Slow lies at
1.58 times typical and 2.35 times fast, which gives 0.39 ns at typical
and 0.26 ns at fast, rounded down.

Insertion. The 15% port share against the 0.25 ns of port hold repair
bounds the insertion at fast to 1.67 ns, taken as 1.65 ns, as in section
9.2. Typical and slow lie at 1.48 and 2.35 times fast in run r40, the
same ratios as in release 1.0, so the budgets stay 2.40 and 3.85 ns.

The ``cfg_clk`` budgets stay as in section 9.2. The skew budgets of the
compact are larger than 1.0's, because placement repairs the register
paths to a 0.55 ns ideal margin, and the smallest margin is then the
track input's slack. The budgets are given in the table below. The clock
check of ``make compact-checks`` (``CLOCK_BUDGETS=compact``) holds the
routed compact to them at each corner in both modes, and checks the 15%
share at the ports.

=======================  ==========  ==========  ==========
Budget                   slow        typical     fast
=======================  ==========  ==========  ==========
``clk`` skew             0.63 ns     0.39 ns     0.26 ns
``clk`` insertion        3.85 ns     2.40 ns     1.65 ns
``cfg_clk`` skew         0.10 ns     0.10 ns     0.10 ns
``cfg_clk`` insertion    1.00 ns     0.70 ns     0.50 ns
Port slack               15% of the  15% of the  15% of the
                         insertion   insertion   insertion
=======================  ==========  ==========  ==========

The figures that the clock check measured on run r40 are given in the
table below.

=========================  ================  ================  ================
Figure                     Slow              Typical           Fast
=========================  ================  ================  ================
``clk`` skew               0.415 ns          0.254 ns          0.173 ns
``clk`` mean, latest       2.705, 2.921 ns   1.707, 1.849 ns   1.153, 1.258 ns
``cfg_clk`` skew           0.023 ns          0.017 ns          0.013 ns
``cfg_clk`` latest         0.531 ns          0.332 ns          0.218 ns
=========================  ================  ================  ================

Each skew lies just over the budget of release 1.0 (0.39, 0.25 and
0.17 ns) and inside the compact's own. The spread lies in the centre,
0.409 ns at slow, from the centroid's registers at 2.506 ns to slot
context registers at 2.921 ns. The skew at slow grew from 0.230 ns on the
placement estimates of run r39 to 0.415 ns extracted, where 1.0's grew
from 0.204 ns (run r11) to 0.333 ns (run r12). The fast skew of 0.173 ns
comes mostly from the spread of the group means at fast, 0.10 ns between
the centre's branch and bank 2's.

At the ports the clock check of run r40 finds 0.738 ns of setup at
``trk_valid`` at slow against the 0.438 ns that the share asks, and
0.367 ns of hold at ``trk_data[7]`` at fast against 0.189 ns. ``cfg_clk``
keeps 0.120 ns of hold at ``cfg_wdata[21]`` at fast against 0.033 ns.

12.9 Power
----------

The power of the func workload is expected near revision 1.1's 49.3 mW
at typical (run r18), a little less for the shorter wires. The static
drop of the grid is expected near 0.1%. Both figures are estimates. The
measured figures are given in the integration notes (Caulk-ZF integration
notes, sections 11.2 and 11.5).

12.10 Routing start gate
------------------------

Global routing of run r40 ended without overflow. Its usage by layer is
given in the table below beside that of release 1.0 (run r32).

==============  ==============  ==============
Layer           Release 1.0     Compact, r40
==============  ==============  ==============
Metal2          63.17%          63.18%
Metal3          58.07%          58.57%
Metal4          22.42%          25.93%
Metal5          20.27%          24.87%
Total           34.87%          37.60%
Wire length     4,234,341 um    4,015,958 um
==============  ==============  ==============

The congestion map was read along the SRAM rows and at the centre's
edges before the detailed route (run record of r40, section 2). No tile
overflowed, and the densest region is the band of columns 0 and 1, where
the layer table stands, as in release 1.0.

Detailed routing starts only when setup on the global-route estimates
is at or above a gate (``flow/detail_route.tcl``). The gate of release
1.0 is -0.2 ns and that of the 150 MHz grade -0.4 ns. The compact's gate
is set from its own first route. The worst
endpoint of each unit on the global-route estimates of run r40 and on its
extracted routed database, before the routed ECO stage, is given in the
table below, at slow with propagated clocks (``flow/endpoints.tcl``).

==================================  ==========  ==========  ==========
Worst endpoint, unit                Estimates   Extracted   Gain
==================================  ==========  ==========  ==========
``refit``, register to register     +0.066 ns   +0.691 ns   0.63 ns
``cfg_regs``, register to register  +0.115 ns   +0.686 ns   0.57 ns
``trk_in``, ``trk_valid`` to        +0.528 ns   +0.736 ns   0.21 ns
register
==================================  ==========  ==========  ==========

The estimates are pessimistic by 0.57 to 0.63 ns on the register paths
and by 0.21 ns at the track input. A path that starts routing at the gate
must still meet on the extracted wires, so the gate lies no lower than
the smallest gain below zero, -0.21 ns, and is taken as -0.20 ns
(``ROUTE_SETUP_GATE`` in ``flow/compact.mk``). It equals 1.0's gate in
value but rests on the compact's own figures. The
grade's -0.4 ns would let an input path fail. Run r40 started its
detailed route from +0.07 ns on the estimates, before the gate was set.

Detailed routing of run r40 took 1,130 s and ended with no violation and
no antenna net. The routed ECO stage (1,146 s) resized one clock leaf
driver and added two buffers for fanout.

12.11 Build and sign-off
------------------------

The compact is built in ``build/compact`` from the same netlist as the
1.1 ECO, with its floorplan, placement and routing settings in
``flow/compact.mk``. It is not synthesized again. The make targets
``compact-TARGET`` run ``make eco-synth`` and then TARGET for the
compact. A script that the released levels also use changes only if
their builds stay byte for byte those of the ``make signoff`` run of
release 1.2 (r32).

The project's own checks run on the compact with the targets given in
the table below.

=============================  ==============================================
Check                          Target on the compact
=============================  ==============================================
Scan shift simulation          every chain shifts
Four-state simulation          revision 1.1 (``ID`` 0x435A0101)
Slice check                    the compact's committed site list,
                               ``tests/slices/compact_slice_sites.txt``
Clock check                    the budgets of 12.8, with the port share
Floorplan and final targets    59.6% within 2 at the floorplan, at most 70%
                               after placement and 75% after routing
=============================  ==============================================

Run r40 built the compact to GDS. It is the development build whose LEF
and Liberty views are committed, and every own check passed on it. A
sign-off run by hand on its database passed every check of the level
other than ``rebuilt`` and DRC. ``rebuilt`` failed only because the
compact's views were not yet committed at that point. The DRC result and
the sign-off of the compact from a clean checkout are given by the release
run in runs/ and the README.

If the compact cannot be closed in its slot after three different,
well-founded attempts, it stays pending with its best figures and their
cause, and the released levels are unaffected.

13 Low-power implementation
===========================

The low-power implementation is revision 1.1's function with less power,
cycle for cycle the same at every port. Its sign-off level is
``caulk_zf_lp``. The RTL change is one patch on top of revision 1.1's
patches (``lp/rtl.patch``), which ``make lp-src`` applies to a copy of the
1.1 sources, so the 1.0 sources and the 1.1 patches stay as they are. The
patch leaves a macro write out when it would store the word already there,
and gates the clocks of five units while they are idle. The block is built
at 137 MHz in the 1.0 outline with revision 1.1's pins and supply stripes,
so a chip can take it in the same slot as revision 1.1 or the 150 MHz
grade. The released levels stay as they are.

13.1 Targets
------------

The targets of the low-power implementation are given in the table below
beside those of revision 1.1.

=====================================  ==============================  ==============================
Item                                   ``caulk_zf_eco`` (1.1)          ``caulk_zf_lp``
=====================================  ==============================  ==============================
Power of the func workload at typical  49.28 mW (run r41)              at most 42.4 mW, 14.0% less
(``power_mw``)
Power at slow and fast                 40.28 and 60.56 mW (r41)        recorded
Function at the ports, ``ID``          revision 1.1, 0x435A0101        unchanged
Clocks                                 ``clk`` 7.30 ns, ``cfg_clk``    unchanged
                                       20.0 ns
Port budgets, modes, static IR drop    those of revision 1.1           unchanged
Track interval and latency             136 and 220 cycles (limits      unchanged
                                       192 and 288)
Outline                                3,008.64 x 752.22 um            the same
Pins, supply stripes, macro places     those of releases 1.0 and 1.1   the same, with the added
and slice sites                                                        sliced registers (13.4)
=====================================  ==============================  ==============================

The power goal is locked in ``signoff/caulk_zf_lp.limits.toml`` with every
137 MHz limit of revision 1.1, and the level is configured in
``signoff/caulk_zf_lp.toml``. The locked 1.1 testbench must pass unchanged
on the low-power RTL and both netlists.

13.2 Where the power goes
-------------------------

Sign-off's power check of run r41 split the power of the released 1.1
block at typical as given in the table below. The workload run lasts
9,143 ``clk`` cycles, a window of 66,746.26 ns.

==============================  ============
Group                           Power (mW)
==============================  ============
Sequential (flip-flops)         18.56
Clock, tree buffers             14.79
Clock, gates                    0.25
Macros                          12.86
Combinational                   2.83
Total                           49.28
==============================  ============

The clock group, 15.04 mW, holds the tree buffers and the gates. Of the
tree's 14.79 mW, its 1,969 ``sg13g2_buf_8`` leaf and trunk buffers take
12.15 mW. Leakage, 0.013 mW, lies within the groups.

The flip-flop power of each unit, from the per-instance table of the same
run grouped by module, is given in the table below with the clock that
each unit's flip-flops take in revision 1.1.

=========================================  ==========  ==========  ==========================================
Unit                                       Flip-flops  Power (mW)  Clock in revision 1.1
=========================================  ==========  ==========  ==========================================
Bank controllers (``czf_bank_ctrl`` x 8)   768         4.82        free-running
Peak search (``czf_peak_search``)          667         3.94        free-running
Vote lanes (``czf_vote_lane`` x 8)         744         1.92        gated, one gate a lane
Track input (``czf_trk_in``)               322         1.63        free-running
Hit transform (``czf_hit_xform``)          279         1.59        free-running
Refit (``czf_refit``)                      585         1.15        gated by the refit's own gate, which
                                                                   also clocks its two dividers
Register block (``czf_cfg_regs``)          184         1.06        free-running
Vote sequencer (``czf_vote_seq``)          137         0.73        free-running
Layer table (``czf_layer_table``)          2,002       0.67        gated, one gate a word and one for the
                                                                   transform constants, apart from the
                                                                   word select and read registers
Slot contexts (``czf_slot_ctx``)           1,800       0.53        gated, one gate a header and a hit,
                                                                   apart from the slot flags and counts
Result output (``czf_res_out``)            56          0.27        free-running
Register port (``czf_cfg_port``)           84          0.18        ``cfg_clk``, free-running
=========================================  ==========  ==========  ==========================================

The bank controllers, the peak search, the track input, the hit
transform, the register block and the vote sequencer run on the free
``clk`` and hold 2,357 flip-flops, which take 13.77 mW. A flip-flop's clock pin takes about 30 fJ a cycle at typical,
about 4 uW at 137 MHz whether its data changes or not, so these units pay
for every idle cycle. The clock tree takes almost a third of the power,
most of it in the leaf buffers. The macros come third, and their figure
is the one that sign-off charges (13.3).

13.3 Macro accesses
-------------------

The macro accesses of the workload were counted by an RTL simulation of
the workload run (the access and edge count check, ``make count-check``),
in its window of 9,104 ``clk`` cycles from the release of ``rst_n``. The
counts per bank are given in the table below.

======  ======================  ======================  ======================
Bank    Port A writes, 1.1      Port B reads, both      Port A writes,
                                                        low-power
======  ======================  ======================  ======================
0       5,598                   5,342                   3,134
1       5,592                   5,336                   3,088
2       5,571                   5,315                   3,041
3       5,555                   5,299                   3,034
4       5,529                   5,273                   2,970
5       5,478                   5,222                   2,920
6       5,445                   5,189                   2,877
7       5,415                   5,159                   2,837
Total   44,183                  42,135                  23,901
======  ======================  ======================  ======================

The workload holds 48 tracks. Over the eight banks, the initial clear
writes 2,048 words, the votes read and write 17,559 words, and the scans
read and clear 24,576 rows (48 tracks x 64 rows x 8 banks). Of the votes,
12,317 set a bit that their word did not yet hold, and 9,536 rows are
non-zero when they are scanned. The low-power block therefore writes
2,048 + 12,317 + 9,536 = 23,901 words, 20,282 fewer than revision 1.1.
Port B reads are unchanged.

Each port's clock pin is charged by the state of its enables on the edge.
The energies of the macro's typical Liberty that apply are given in the
table below. Port A has ``A_MEN`` and ``A_WEN`` tied to one net and
``A_REN`` low, and port B has ``B_MEN`` and ``B_REN`` tied and ``B_WEN``
low.

=============================================  ============
State on the clock edge                        Energy (pJ)
=============================================  ============
``MEN`` and ``WEN`` high (write)               18.4562
``MEN`` and ``REN`` high (read)                14.192
``MEN``, ``WEN`` and ``REN`` low (idle)        0
``MEN`` low, ``WEN`` high                      0.492
``MEN`` low, ``REN`` high                      0.2984
=============================================  ============

By access count, the power is the writes times 18.4562 pJ plus the reads
times 14.192 pJ over the 66,746 ns window. An idle edge costs nothing,
because the tied enables fall together. The last two states of the table
never occur at the tied pins. The power by access count is 12.22 mW for
the writes and 8.96 mW for the reads of revision 1.1, 21.2 mW in all, and
6.61 mW and 8.96 mW for the low-power block, 15.6 mW in all.

Sign-off weighs each state by the product of the duties of its pins, as
if they were independent (Caulk-ZF design review, row L2). With each
bank's write duty d taken over the 9,143 cycles of the run (0.592 to
0.612 for revision 1.1), the write state is charged d² and the state with
``MEN`` low and ``WEN`` high d(1 - d), and port B likewise. This gives
7.38 mW for the writes, 5.16 mW for the reads and 0.21 mW for the two
mixed states of revision 1.1, 12.75 mW in all, against the 12.86 mW that
sign-off measured in run r41. The low-power block comes to 2.16, 5.16
and 0.20 mW, 7.52 mW in all. These figures rest on the macro's typical
Liberty alone and are estimates. The address and data pins' own small
terms are left out.

13.4 Write suppression
----------------------

Port A of a bank is written only when the write changes the word. Two
rules leave a write out, and each drops ``A_MEN`` and ``A_WEN`` together,
since the wrapper ties them to one net.

A vote is held when its bit is already set in the merged word, the word
that revision 1.1 writes back before the OR with the vote mask (``rd_q``,
or the forwarded word where an earlier write matches). The write stage
tests the merged word against ``wr_mask_q`` in the write-back cycle
(``vote_held``).

In revision 1.1 a scan clear enters the write stage on the edge of its
read and writes zero one edge later, when the row is only on ``B_DOUT``.
The low-power block registers the scan read (``scan_valid`` and
``scan_addr``) on the edge of the read, and enters the write stage one
edge later with ``wr_scan_q`` set, when the row stands in ``rd_q``. The
clear is left out when ``rd_q`` is zero and is otherwise written two
edges after its read, as a vote's write is. Nothing but ``rd_q`` follows
``B_DOUT``, so the read path keeps its margin of about 1.3 ns at slow. A
scan owns every bank, so a scan clear and a vote never meet in the write
stage.

The initial clear after reset keeps revision 1.1's timing (``sc_clear``,
one edge after its issue) and writes every word, because the contents
are unknown after power-up.

A write that is left out would have stored the word already there, so
every read returns what it returns in revision 1.1, and every port stays
as in revision 1.1. The clear of a row lands one edge later than in 1.1,
but no read of that row can fall in between, because the slot is not
voted again before its result has freed it. ``wr_en_q`` and ``wb1_valid``
keep marking the write whether or not the port is enabled, so the
forwarding takes the same words as in revision 1.1.

The added registers are ``scan_valid``, ``scan_addr`` (8 bits) and
``wr_scan_q`` in each bank, 80 flip-flops in all. They join the bank's
address and control slices after 1.0's registers, so the sites of the
released levels are unchanged, and their sites join the level's own
slice site list (952 registers against 872).

From the counts of 13.3, the suppression saves 5.6 mW by access count
(21.2 to 15.6 mW) and 5.2 mW as sign-off counts (12.75 to 7.52 mW). Both
are estimates on the typical Liberty.

13.5 Clock gates
----------------

Five register groups that are idle for a known share of the workload are
clocked through ``czf_clock_gate`` (``sg13g2_slgcp_1``), with ``scan_en``
as the test enable, so every gate is open during scan shift. Each enable
is made of signals that the unit already has. The gates are given in the
table below with their edges on the workload run, counted by the count
check, and their open share of the run's 9,143 cycles.

==============  ============================  ==========  =================================  =======  =======
Gate            Registers                     Flip-flops  Enable                             Edges    Open
==============  ============================  ==========  =================================  =======  =======
``scan_gate``   peak search: bank column and  601         ``start``, ``tag_read[3]`` to      3,264    35.7%
                centre row registers,                     ``tag_read[5]`` or ``out_go``
                running best, peak word
``xform_gate``  hit transform, apart from     278         ``raw_valid`` or any bit of        2,529    27.7%
                ``xf_we``                                 ``step``
``input_gate``  track parser and raw hit      253         ``buffer_pop`` or ``queue_pop``    726      7.9%
                queue, apart from the skid
                buffer
``seq_gate``    vote sequencer broadcast      117         ``issue``, ``hit_valid`` or any    3,262    35.7%
                words, centre and columns                 bit of ``bc_valid``
``count_gate``  register block counters       96          ``ctl_clear``, ``hdr_we``,         52       0.6%
                                                          ``res_pulse`` or ``drop_pulse``
==============  ============================  ==========  =================================  =======  =======

The peak search's gate gives 68 edges for each of the 48 scans, and
``pk_valid`` stays on ``clk``. The hit transform keeps ``xf_we`` on
``clk``, because it falls after step 10, when the gate may already be
closed. Between votes the broadcast words hold their last
value instead of following the slot context. The lanes carry them only
to bank addresses that are never used without their valid bit.

The gates remove 9.06 million idle flip-flop clock cycles from the run
(the flip-flops of each gate times its closed cycles). At 30 fJ a cycle
that is 0.27 uJ, or 4.1 mW over the window: 1.59 mW in the peak search,
0.96 mW in the track input, 0.83 mW in the hit transform, 0.39 mW in the
counters and 0.31 mW in the vote sequencer. The 80 added bank flip-flops
run on the free clock and cost about 0.3 mW at the same rate (0.5 mW at
the bank controllers' measured 6.3 uW a flip-flop). Weighted instead by
each unit's measured power a flip-flop in 13.2 (5.1 to 5.9 uW, which
includes data activity that a gate does not remove), the gates would
save at most 5.6 mW. Leaf buffers behind a gate stop with it, which these
figures leave out. All of them are estimates.

The bank controllers are not gated, although they take the largest
flip-flop power. Their registers load on every read and on every write
that revision 1.1 makes, so a bank is busy for 59 to 61% of the run
(5,415 to 5,598 of the 9,143 cycles), and a gate on its registers could
save at most about 1.2 mW at 4 uW a flip-flop. The read path does not
rule a gate out. Nothing but ``rd_q`` may follow ``B_DOUT``, but a gate
sits in the clock path and adds no logic to the read. Its delay falls on the capture
side of the read, and the tree balances it against ``B_CLK`` like any
other branch. A gate would split each bank's branch, however, with the
macro's clock pins ahead of it and the slice registers behind it, and
the bank groups of the clock tree would then have to hold the read skew
across the gate at slow and fast. The patch leaves the bank branches as
they are.

13.6 Timing of the new enables
------------------------------

The new enables lengthen the paths into the macros' write enable and
into the gates. The write enable now depends on ``rd_q`` or the forwarded
word through the 16-bit test of ``vote_held`` and ``clear_idle``. With
ideal clocks at slow, the level's synthesis (run r47) gives the write
enable 5.24 ns of slack, against 6.27 ns in revision 1.1, and the gate
enables 4.87 to 5.15 ns. A gate's clock pin stands ahead of its sinks in
the tree, so its enable loses the insertion below the gate, which only the
placed and routed figures include.

13.7 Synthesis
--------------

The low-power RTL is synthesized with revision 1.1's settings
(``flow/config.mk``). The level's first synthesis (run r47) gives 45,325
cells in the synthesis report, against 44,480 for revision 1.1 by
sign-off's count (r41). Sign-off's count leaves the eight macros out,
and the report counts them. A fresh synthesis of the 1.1 sources gives
44,488 in the report, which is r41's netlist with its macros. The
low-power netlist therefore holds 837 more cells, 1.9% more, for the 80
bank flip-flops, the write enable terms, the five gates and their
enables.

13.8 Clock tree
---------------

The tree keeps 1.0's trunk, branches, gate branches and leaf trim, and
its groups are balanced at slow and fast together against 1.0's skew
budgets of 0.39 ns at slow and 0.17 ns at fast (section 9.2). Four
settings of ``flow/lp.mk`` adapt it to the gated netlist. Each was chosen
from the tree of run r47 and the trials of r48.

==============================  ==============================================
Setting                         Effect
==============================  ==============================================
``CLOCK_GATE_CLONES``           The peak search's gate is cloned for each
                                zone that holds its registers (71 in the
                                centre, 320 in column 2, 210 in column 3). The
                                gate keeps the largest part and moves to its
                                centroid. Each clone takes the gate's
                                ``GATE``, ``SCE`` and ``CLK`` nets.
``CLOCK_BALANCE_CORNERS``       Each group gets the buffer count that leaves
                                the smaller share of the skew budget at its
                                worse corner, without passing the slow
                                target by more than 60 ps.
``CLOCK_LEAF_CELL``             A leaf driver earlier than the latest leaf
                                takes ``sg13g2_buf_4`` where its sinks stay
                                no later than the latest leaf and within the
                                tree's worst clock-pin slew.
``CLOCK_LEAF_WINDOW``           The leaf trim pads leaves more than 0.10 ns
                                earlier than the latest leaf, against 0.14 ns
                                for 1.0.
==============================  ==============================================

With one gate the peak search's tree ran 620 um of wire to its western
registers, whose leaves came 0.2 ns later than the rest of the tree and
set the leaf trim's target, so that 1,799 trim buffers were added (r47).
The gated and deeper groups are later at slow than their fast arrival
predicts (the slot contexts' hit gates at 3.02 ns slow and 1.35 ns fast,
the bank branches at 2.82 and 1.35 ns), so a balance held under both
corners' targets left the groups 0.20 ns apart at slow. The smaller leaf
cell takes 2.4 mW less in the tree's own figure at slow, and the
narrower window keeps the skew at the tree to 0.229 ns at slow, since
1.0's skew grew from 0.204 to 0.333 ns and the compact's from 0.230 to
0.415 ns between the tree and the extracted layout.

The tree is balanced on placement estimates. On the extracted wires of
r49 the groups of the east taps (columns 2 and 3) came 0.14 to 0.21 ns
earlier at slow and the west ones 0.01 to 0.08 ns, and the skew rose to
0.417 ns at slow and 0.202 ns at fast. The routed ECO stage of a level
that balances both corners therefore balances the five taps of the
trunk again on the routed wires, as the clock check reads them: each tap
gets 0 to 3 buffers of ``sg13g2_buf_2`` ahead of its input, the counts
that leave the smaller share of the budget at the worse corner over all
sinks. The released levels do not set ``CLOCK_BALANCE_CORNERS``, and
their stages run as released.

With the antenna diodes at the macros (Caulk-ZF floorplan, section 11)
the routed block of run r85 missed the budgets after the tap balance, at
0.452 ns at slow and 0.191 ns at fast. The layer table's word registers
spread over about 900 um below gates that stand in column 0; their leaves
were early on placement estimates, took leaf trim buffers, and came last
on the routed wires. The routed ECO stage of the level therefore also
trims single branches after the tap balance (``ECO_BRANCH_TRIM``, as
revision 1.2 does, section 14.13), in a window narrowed to 0.33 ns at
slow and 0.14 ns at fast (``ECO_TRIM_BUDGET``), since the full reroute
after the stage moves the sinks: with the window of 0.37 and 0.16 ns the
block came out 0.416 and 0.181 ns wide (run r86). With the narrower
window the stage removes 19 trim buffers and adds 28, and the skew is
0.381, 0.235 and 0.162 ns at slow, typical and fast (runs r87 and r88).

Power recovery by cell sizing (``repair_timing -recover_power``) was tried
on a tree of r48. It cut the combinational group by 1.4% at the tool's
default activity, which is about 0.05 mW of the workload's 2.83 mW, and
took 0.07 ns of setup slack, so it is left out of the flow.

13.9 Utilization and result
---------------------------

The low-power netlist fills 53.1% of 1.0's core at the floorplan (starting
target 53.0%, against 52.7% for revision 1.1), 62% after placement and
64.4% after routing (run r50), against 64.1% for revision 1.1 after
routing. The ceilings of 1.0 apply (70% after routing).

The forecast of the plan was 41.95 mW as sign-off counts, from 5.2 mW of
write suppression and about 2 mW of gating, with the implementation as
the margin. Sign-off's power check on the development build (run r50)
gave 35.46 mW at typical. The table below gives its split beside 1.1's.

==================  ==========  ==========  ==========
Group (mW)          1.1 (r41)   r50         Change
==================  ==========  ==========  ==========
Macros              12.86       7.62        -5.24
Sequential          18.56       13.72       -4.84
Clock               15.04       11.25       -3.79
Combinational       2.83        2.87        +0.04
Total               49.28       35.46       -13.82
==================  ==========  ==========  ==========

The macros saved what 13.3 estimated as sign-off counts. The gates saved
4.84 mW of flip-flop power, at the top of the range of 13.5, and the
clock group 3.79 mW, from the smaller leaf cell and the leaves behind the
new gates, which stop with them. The release figures at every corner are
given in the integration notes (section 12) and the release record.

13.10 Build and sign-off
------------------------

The level builds in ``build/lp`` with ``flow/lp.mk``, by the targets
``make lp-TARGET``, which write revision 1.1's patched sources, apply
``lp/rtl.patch`` to a copy of them (``make lp-src``) and run TARGET. The
outline, pins, grid, macro places, slice sites and scan rules are 1.0's,
found by query. A script that the released levels also use changes only
where they do not set the level's variables, and their builds must stay
byte for byte those of r41.

The project's own checks run on the level with the targets given in the
table below.

=============================  ==============================================
Check                          Target on the low-power block
=============================  ==============================================
Scan shift simulation          every chain shifts
Four-state simulation          revision 1.1 (``ID`` 0x435A0101)
Slice check                    the level's committed site list,
                               ``tests/slices/lp_slice_sites.txt`` (952)
Clock check                    1.0's budgets of 9.2, with the port share
Floorplan and final targets    53.0% within 2 at the floorplan, at most 70%
                               after routing
Pin check                      pin and supply tables equal views/1.1's LEF
Access and edge count check    writes, reads and gate edges of the workload
                               on the RTL and the final netlist
=============================  ==============================================

14 Revision 1.2: memory self-test
=================================

Revision 1.2 adds a memory built-in self-test of the eight histogram
SRAMs. The macros had no production test, since every earlier level ties
their BIST port off, the SRAMs are outside the scan chains and no register
reads a histogram word back. A tester therefore reached the 32 macros of
a four-block chip only through the vote and peak function. The self-test
runs March C- on all eight banks at once through each macro's own BIST
port, on ``clk``, and is started and read over the register port
(interface section 8). Its sign-off level is ``caulk_zf_mbist``.

Revision 1.2 is built on the low-power implementation's sources. The RTL
change is a patch on top of the low-power patch (``mbist/rtl.patch``),
which ``make mbist-src`` applies to a copy, with the model, testbench and
case patches of the same folder. The 1.0 sources and the 1.1 and 1.4
patches stay as they are. The block is built at 137 MHz in the 1.0
outline with revision 1.1's pins and supply stripes, so a chip takes it in
1.1's slot. With no test started, every port behaves as revision 1.1's in
every cycle, apart from the ``ID`` read and one case at the register
port. The front end drops its internal request one ``cfg_clk`` edge after
``cfg_ack`` rises, so that only ``cfg_ack`` captures the asynchronous
fall of ``rst_n`` (interface section 5.1). A request that follows the
previous transfer closely can then be acknowledged one ``cfg_clk`` cycle
later than in 1.1, and ``rst_n`` must also last one ``cfg_clk`` cycle
(interface section 6.1).

14.1 Targets
------------

The targets of revision 1.2 are given in the table below beside those of
the low-power implementation.

=====================================  ==============================  ==============================
Item                                   ``caulk_zf_lp`` (1.4)           ``caulk_zf_mbist`` (1.2)
=====================================  ==============================  ==============================
Function, ``ID``                       revision 1.1, 0x435A0101        revision 1.1 and the
                                                                       self-test, 0x435A0102
Memory test                            none                            March C- with checkerboard
                                                                       and solid backgrounds, all
                                                                       banks at once, a result per
                                                                       bank in registers
Test time                                                              5,127 ``clk`` cycles from its
                                                                       begin (14.3), 37.4 us
Power of the func workload at typical  35.46 mW (run r57)              at most 42.4 mW (locked);
(``power_mw``)                                                         expected within 0.5 mW of
                                                                       1.4's
Clocks, port budgets, uncertainties,   those of revision 1.1           unchanged
modes, static IR drop, layers
Track interval and latency             136 and 220 cycles (limits      unchanged
                                       192 and 288)
Outline, pins, supply stripes, macro   1.0's, LEF pins equal to        the same; no port is added
places                                 views/1.1's
Slice sites                            1.0's and 80 bank registers     1.4's and the bank-side
                                                                       registers of the self-test
Size                                   45,317 synthesized cells        about 2,000 more, counted at
                                                                       synthesis (14.11)
=====================================  ==============================  ==============================

The limits are locked in ``signoff/caulk_zf_mbist.limits.toml``: the
low-power implementation's, with the outline goal and the power goal of
42.4 mW at typical. The level is configured in
``signoff/caulk_zf_mbist.toml``.

14.2 Test algorithm
-------------------

Each bank runs March C-, ⇕(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0)
⇕(r0), where 0 stands for the data background D of the address and 1 for
its complement. The two ⇕ elements run upwards. The test runs it twice,
first with the checkerboard background (0x5555 at even addresses, 0xAAAA
at odd ones), then with the solid background 0x0000, so it ends with
every word zero, as the initial clear leaves the memory. The operations
of one pass are given in interface section 8.2.

One operation is issued in every cycle, in strict March order, so one
pass takes 10 x 256 = 2,560 cycles and the test 5,120. A read is never
issued in the cycle of a write, so no cycle reads and writes one address
on the two ports, which the macro does not handle. Writes use port A and
reads use port B, the ports and directions of the function. The eight
banks run in lock step from one controller and see the same operation in
the same cycle.

A read is failing when its word differs from the expected one in any
bit. Each bank records whether it failed, the address, background and
element of its first failing read, the number of failing reads and the
syndrome, which is the OR over every failing read of the word read XOR
the expected word. A bank makes 2 x 5 x 256 = 2,560 reads, so a 12-bit
count never overflows.

14.3 Cycle count
----------------

The test begins on a ``clk`` edge B once the block is idle (14.6). Its
edges are given in the table below. Operation k (0 to 5,119) is issued by
the controller on edge B+1+k, passes the broadcast stage of its bank
column and the bank's pin registers, and is made by every macro on edge
B+4+k.

==========================  ===========  ===========================================
Event                       Edge         Note
==========================  ===========  ===========================================
Test begins                 B            controller's ``BIST_EN`` register rises
``*_BIST_EN`` rises         B+2          at every macro, after two register stages;
                                         bank result registers cleared
First operation             B+4          one idle edge after the change (14.5)
Last operation              B+5,123      5,120 operations
Controller's ``BIST_EN``    B+5,123      
register falls
Last read in ``rd_q``       B+5,124
Bank results final          B+5,125
``*_BIST_EN`` falls         B+5,125      one idle edge after the last operation
Fail flags at the column    B+5,126      column gather stage
Test ends                   B+5,127      fail flags at the centre, ``done`` 1,
                                         track input reopens
==========================  ===========  ===========================================

The test therefore takes 5,127 cycles from B, 5,120 operation cycles and
a fixed overhead of 7: three before the first operation (two broadcast
stages and the guard edge) and four after the last (``rd_q``, the result
registers and the two gather stages). At 137 MHz this is 37.42 us. A start
is taken on the edge after the write is performed (W+1), and on an idle
block the test begins on W+3, so ``trk_ready`` is low for exactly 5,129
cycles, from W+2 to W+5,131.

14.4 Structure
--------------

The self-test is built from three parts, given in the table below. The
controller sits in the centre, so its broadcast reaches the far bank
column in one stage, as the vote broadcast does.

=========================  ======================  ==============================================
Part                       Place                   Function
=========================  ======================  ==============================================
``czf_mbist``              centre                  start, wait and end rules; element,
                                                   background, polarity and address sequence;
                                                   ``BIST_EN`` request; status; clock gate
``czf_mbist_column`` x 4   band of each bank       broadcast stage of the operation, address,
                           column                  background, polarity and element; gather
                                                   stage of the two banks' fail flags; read-out
                                                   stage of one result word of the two banks
``czf_mbist_bank`` x 8     the bank's slices       pin registers of ``*_BIST_ADDR``,
                                                   ``A_BIST_DIN``, the operation enables and
                                                   ``*_BIST_EN``; expected word; compare with
                                                   ``rd_q``; result registers
=========================  ======================  ==============================================

``czf_sram_2p256x16`` gains the BIST inputs. ``A_BIST_MEN`` and
``A_BIST_WEN`` are one net from the write enable register, as ``A_MEN``
and ``A_WEN`` are, and ``B_BIST_MEN`` and ``B_BIST_REN`` one net from the
read enable register. One address register drives both ports' BIST
address, because only one port operates in a cycle. ``A_BIST_BM`` is tied
high like ``A_BM``, and ``B_BIST_DIN``, ``B_BIST_BM``, ``A_BIST_REN`` and
``B_BIST_WEN`` are tied low, 50 tied pins per macro. ``A_BIST_CLK`` and
``B_BIST_CLK`` are on the ``clk`` net of ``A_CLK`` and ``B_CLK``, so the
macro's Liberty times the BIST inputs and the read data on one tree
branch.

The compare reads ``rd_q``, which already holds ``B_DOUT`` at the pins.
It adds one load to each ``rd_q`` bit and no logic to the read or the
write-back path. A result word travels to the register read multiplexer
in the west through the read-out stage of its bank column, which chooses
one of the column's two banks and one of its two words by the register
address, and a second stage at the centre. The address is registered at
the centre on the edge on which the read is performed, the column stage
loads on the next edge and the centre stage on the one after, so a result
read is acknowledged one ``clk`` cycle later than another read, which the
four-phase handshake absorbs. Until the first start after ``rst_n`` the
result registers are zero, and a result read then takes the timing of
any other read, so a block in which no test was started acknowledges
every address as revision 1.1 does.

14.5 BIST_EN rule
-----------------

``*_BIST_EN`` switches the macro's input multiplexer, clock included. It
has no timing check in the macro's Liberty, and the macro's datasheet
allows no operation in the cycle before or after it changes. The pin is
therefore driven by one register at each macro's pins, and the rule is
kept by the sequence: no ``A_MEN``, ``B_MEN``, ``A_BIST_MEN`` or
``B_BIST_MEN`` is high at the ``clk`` edge before, on or after the edge on
which ``*_BIST_EN`` changes. The test begins only with the block idle, so
the functional enables are low around the rise. The first operation is
made two edges after the rise (14.3), and the pin falls two edges after
the last operation.

A reset keeps the rule too. ``rst_n`` clears the operation enable
registers of the broadcast and the pins asynchronously, so operations
stop at once. ``*_BIST_EN`` is not cleared by ``rst_n``. It follows the
controller's register through the column stage and the pin register,
which have no reset, so the pin falls on the second ``clk`` edge of the
reset, two edges after the last operation was made. ``rst_n`` lasts at
least 8 ``clk`` cycles with ``clk`` running (interface section 6.1), more
than the three that this needs. The rule rests on this
sequence and not on timing, so the testbench checks it at every macro, on
the RTL and both netlists and through every reset.

In test mode every ``*_BIST_EN`` is held low by ``test_mode`` after its
register, so shift and capture never switch a macro's multiplexer.

14.6 Control and the function
-----------------------------

A write of ``MBIST_CONTROL`` with bit 0 set starts a test. The rules are
given below, and the edges in interface section 8.4.

* A start closes the track input at a track boundary. A track whose
  header has been transferred is taken whole, and ``trk_ready`` then stays
  low until the test ends. While the start waits, ``trk_ready`` within a
  track follows the flow control with ``CONTROL.enable`` taken as 1, so a
  track cut by clearing ``enable`` is finished and gives its result, and
  the test can begin without ``enable`` being set again.
* The test begins when the initial clear has ended, every slot is free,
  the input buffer is empty and no result waits at the result port.
  Tracks in flight finish and leave as usual. A start during the initial
  clear waits for its end.
* A start while a test waits or runs is ignored.
* At the end every word is zero, the input reopens, and the result stays
  until the next test begins or ``rst_n``.
* Register accesses during a test are served as usual.

The resets act as given in the table below.

=============================  ==================================================================
Reset                          Effect on the self-test
=============================  ==================================================================
``rst_n`` alone                the test ends: operations stop at once, ``*_BIST_EN`` falls on the
                               second ``clk`` edge (14.5), status and results read as after reset,
                               and the initial clear after the release writes every word; a start
                               that waits is lost
``cfg_rst_n`` alone            no effect; the test goes on and its result can be read afterwards
Both                           as ``rst_n``; the register port front end is also reset
=============================  ==================================================================

The start bit is the one register bit with a side effect, so the harmless
repeat of section 7 does not hold for it. A start write cut by
``cfg_rst_n`` before its acknowledge is performed again if ``cfg_req`` is
still high when both resets have ended. The repeated start is ignored if
the first test still waits or runs. Otherwise a second test runs, closing
the track input again, and its result stands. A controller that must not
repeat a test drops ``cfg_req`` during ``cfg_rst_n``.

14.7 Clocks of the self-test
----------------------------

Every register that the test reads or drives is clocked while it runs.
The registers and their clocks are given in the table below.

====================================================  =====================  ==============================
Registers                                             Clock                  Reason
====================================================  =====================  ==============================
``rd_q`` (bank controllers)                           ``clk``                read by the compare; on
                                                                             ``clk`` since 1.0
``trk_ready`` (track input)                           ``clk``                falls on a start
Start capture, ``busy``, ``done``, gate enable        ``clk``                seen while the gate is closed
Controller's ``BIST_EN`` register, column stage,      ``clk``                must fall through a reset,
pin register                                                                 which closes the gate
Sequence, broadcast stages, pin registers,            ``test_gate``          open while a test waits or
expected word, compare, results, gather and                                  runs and during a result read
read-out stages
====================================================  =====================  ==============================

``test_gate`` is a ``czf_clock_gate`` in the controller with ``scan_en``
as its test enable. Its enable is a ``clk`` register that is high from
the edge on which a start is taken to the edge on which the test ends,
and while a result read is in progress. The workload never starts a test
or reads a result, so the gate gives no edge in it, the BIST pins stay
constant, and the self-test adds leakage and the clock power of its few
``clk`` registers to 1.4's power. The count check holds the gate to zero
edges in the workload.

14.8 Scan and test mode
-----------------------

Every added flip-flop is a scan flip-flop in the 16 chains, stitched by
location as before. ``test_mode`` holds every ``*_BIST_EN`` low, so the
macros stay outside the chains and their multiplexers never switch during
shift or capture. The self-test is not a test of the scan logic, and the
macros' functional input stage is not reached by scan.

14.9 Coverage of the test
-------------------------

The test detects, in the bits and port directions that the function uses:

* stuck-at 0 and 1 faults of a cell;
* rising and falling transition faults;
* address-decoder faults, an address that reaches another word among
  them;
* inversion and idempotent coupling faults between words that March C-
  covers.

It does not test port A reads, port B writes, write-through, the bit mask
(it writes with every mask bit high), data retention, pattern-sensitive
faults or coupling within a word beyond what the two backgrounds show.
Nor does it test each macro's functional inputs (``A_ADDR``, ``A_DIN``,
``A_MEN``, ``A_WEN``, ``B_ADDR``, ``B_MEN``, ``B_REN`` and their legs of the
macro's input multiplexer) or the hold delay cells in front of them,
because the test drives the BIST inputs only and the macros are outside
the chains. For example a functional ``A_WEN`` leg of bank 3 stuck at 0
passes the self-test, while columns 3, 11, 19 and 27 of the histogram
then never take a vote. These inputs are covered by a functional sequence:
tracks that vote into every bank, every slot and both halves of the bins,
with the results checked against the model. The integration notes give
the sequence (section 13).

14.10 Timing, hold, sites and ties
----------------------------------

Each BIST pin lies beside the functional pin of the same bit along the
macro's pin edge, and the BIST address and control pins lie beside the
functional ones at the centre of the edge. The bank-side pin registers
therefore join each bank's slices and the level's site list: bit i's data
register in the row facing bit i's pins, after the four rows of 1.0's
registers, and the address, enable and ``BIST_EN`` registers in the
address rows after the low-power level's. The registered BIST inputs need
hold delay as the functional macro inputs do (0.73 to 0.81 ns at slow for
data, somewhat more for the address). The tie cells of the tied pins are
placed by the flow beside the pins, a few pins to a cell, as for the
ties of the earlier levels.

No new path runs more than 1,100 um in one cycle apart from the
register-port paths into the centre, which 1.0 already has. The broadcast
reaches each bank column in one stage, the fail flags and result words
come back through one stage at the column and one at the centre, and the
start and status paths between the register block in the west and the
controller in the centre are of the same kind as 1.0's control paths
into the centre. Every path is timed as usual, with no exception.

14.11 Synthesis and size
------------------------

Revision 1.2 is synthesized with revision 1.1's settings
(``flow/config.mk``). Its first synthesis gives 49,592 cells by sign-off's
count (49,600 in the synthesis report, which counts the macros), against
45,317 for the low-power implementation: 4,275 more, or 9.4%. The
self-test adds 1,037 flip-flops, given with its cells in the table below.

=======================  ==========  ==========  ==============================================
Module                   Instances   Cells each  Flip-flops each
=======================  ==========  ==========  ==============================================
``czf_mbist``            1           410         65: sequence, status, gate enable, read select
``czf_mbist_column``     4           242         46: broadcast 15, ``BIST_EN`` copy 1, fail
                                                 gather 2, read-out word 28
``czf_mbist_bank``       8           357         98: pin registers 26, carried background and
                                                 element 4, access and check stages 13 each,
                                                 results 41
Register block, track    1 each      +61         4
input
=======================  ==========  ==========  ==============================================

The plan's estimate was about 2,000 cells. Most of the difference lies
in the banks. Each keeps its own compare pipeline of two stages, which
carries the address, background and element of every read beside the
word for the first-failure capture, a 12-bit count and a 16-bit syndrome,
and the 16 data registers at the pins are kept apart (synthesis would
otherwise merge them into one register for the even bits and one for the
odd bits, which would give up the slice placement at each pin).

14.12 Utilization
-----------------

The netlist fills 56.6% of 1.0's core at the floorplan (47,548 cells,
772,876 um²), against 53.1% for the low-power implementation, and this
figure is the level's starting target. The low-power block grew from
62% after placement to 64.4% after routing, 2.4 points. The level keeps
1.0's ceiling of 70% after routing, and its ceiling after placement is
that ceiling less the low-power block's growth, 67.5%. It placed at
66.3% in its first placement (run r63).

14.13 Clock tree and ECO stage
------------------------------

The tree keeps the low-power level's method: the groups balanced at slow
and fast together against 1.0's skew budgets, the smaller leaf cell where
it fits, the leaf trim window of 0.10 ns and the taps balanced again on
the routed wires. Four changes serve revision 1.2, each set by the
level alone, so the released levels' trees and ECO stages are unchanged
(the first three were run on r57's databases of the low-power level and
gave the same database byte for byte, and the released levels never
enter the fourth).

* A macro's ``*_BIST_CLK`` pins join the ``clk`` net of its ``*_CLK``
  pins, so a macro has four clock pins, and no leaf of its bank's slice
  registers has room for them under the fanout limit of 8. They take a
  buffer of their own at the leaves' depth, fed through a second buffer
  from the net above the nearest full parent.
* The self-test gate's registers span all eight banks and the centre, so
  the gate is cloned per zone, as the peak search's gate is, and its
  centre registers are split in a west and an east half. With one gate
  for the 1,150 um centre the read-out registers at its east end came
  0.15 ns late and drew the leaf trim up to 2,002 buffers (run r64).
  Split, the trim takes 855 (run r65).
* The routed ECO stage's design repair splits the few nets whose fanout
  passes 8 with the router's antenna diodes counted, and its new buffers
  are timed on a wire load model in that session. They take at least
  sg13g2_buf_4, since a sg13g2_buf_1 of r65 drove 0.11 pF at 0.70 ns of
  slew once routed.
* The routed ECO stage trims single branches after the tap balance
  (``ECO_BRANCH_TRIM``). A leaf outside the window that holds the most
  sinks, 0.02 ns inside the budget at slow and 0.01 ns at fast, loses the
  nearest trim buffer above it when late, or gains one sg13g2_buf_2 ahead
  of its driver when early, where every sink that the change moves stays
  inside. On the level's routed block it removes three trim buffers and
  adds one (run r70).

The level's tree and routed block are compared with the low-power
block's in the run records (runs/mbist_r63_r67.rst and
runs/mbist_r69_r72.rst). Its skew after routing is 0.366, 0.213 and
0.147 ns at slow, typical and fast against 1.0's budgets of 0.39, 0.25 and
0.17 ns (run r70).

14.14 Power
-----------

Sign-off's power check on the routed block of run r70 gives 37.07 mW for
the func workload at typical, against 35.46 mW for the low-power block
(r57) and the locked goal of 42.4 mW. The split is given in the table
below, with the first routed block of revision 1.2 (r66), before the
mends of M11 and M12.

==================  ==========  ==========  ==========  ==========
Group (mW)          1.4 (r57)   r66         r70         Change
==================  ==========  ==========  ==========  ==========
Macros              7.62        7.62        7.62        0.00
Sequential          13.72       13.87       13.88       +0.16
Clock               11.25       12.05       12.63       +1.38
Combinational       2.87        2.95        2.93        +0.06
Total               35.46       36.49       37.07       +1.61
==================  ==========  ==========  ==========  ==========

The change column is r70 against 1.4. The plan expected the self-test to
add its leakage and little more, since its gate stays closed in the
workload and the BIST pins are constant. The macros' figure is
unchanged, and the count check finds the same accesses as the low-power
block. The difference lies in the clock tree: the trim after the tree
took 876 buffers in r70 (855 in r66) against 384 in the low-power
block, the macros' clock pins take two buffers each, and the
``BIST_EN`` registers and the controller's status registers run on
``clk``. Between r66 and r70 the clock grew by 0.58 mW with the same
method on a layout that differs by the mends' few cells, and that step
was not split further. The slow and fast figures of r70 are 30.42 and
45.52 mW (``make power-corners LEVEL=caulk_zf_mbist``), against 29.10
and 43.60 mW.

14.15 Build and sign-off
------------------------

The level builds in ``build/mbist`` with ``flow/mbist.mk``, by the
targets ``make mbist-TARGET``, which write the patched sources of
revisions 1.1 and 1.4, apply the patches of ``mbist/`` to a copy of the
low-power sources (``make mbist-src``) and run TARGET. The outline, pins,
grid, macro places, slice sites and scan rules are 1.0's, found by
query, and the self-test's bank registers join the level's own site list
(``tests/slices/mbist_slice_sites.txt``, 1,168 sites). A script that the
released levels also use changes only where they do not set the level's
variables.

The project's own checks run on the level with the targets given in the
table below.

=============================  ==============================================
Check                          Target on the revision 1.2 block
=============================  ==============================================
Scan shift simulation          every chain shifts
Four-state simulation          revision 1.2 (``ID`` 0x435A0102)
Slice check                    the level's committed site list (1,168)
Clock check                    1.0's budgets of 9.2, with the port share
Floorplan and final targets    56.6% within 2 at the floorplan, at most
                               67.5% after placement and 70% after routing
Pin check                      pin and supply tables equal views/1.1's LEF
Access and edge count check    writes, reads and gate edges of the workload
                               on the RTL and the final netlist, the
                               self-test gate and its clones at zero edges
Reset capture check            a register that the other domain's reset
                               clears feeds one register at most, and no
                               reset pin reaches a data pin
=============================  ==============================================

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
table below.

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
``res_valid``, is budgeted in the table below.

===============================================  ==========  ==========
Step                                             8 lanes     4 lanes
===============================================  ==========  ==========
Remaining transforms and votes                   72          136
Drain and scan start                             6           6
Scan and gather pipeline                         70          70
Centroid                                         8           8
Residuals, selection, sums                       20          20
Numerators and divisions                         37          37
Output                                           2           2
Total, against 288                               215         279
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
floorplan, sections 1 to 9) from the first synthesis.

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

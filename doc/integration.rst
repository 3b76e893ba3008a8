.. ============================================================================
.. integration.rst : rules for placing Caulk-ZF in the chip
.. ============================================================================

==========================================
Caulk-ZF integration notes
==========================================

These notes give the chip team what it needs to place, supply, time and
test the block. Every figure names the run that measured it. The figures
of sections 1 to 8 are those of revision 1.0, from run r12, which the
release builds of 1.0 (run r13, commit 4395ba6) and of 1.1 (run r18)
repeated byte for byte (runs/runs.rst), as did the release build of 1.2
(run r32). Section 9 gives what revision 1.1 changes, section 10 the
150 MHz grade and section 11 the compact derivative.

1 Placement in the chip
=======================

The chip holds four copies of Caulk-ZF, one for each azimuthal quadrant.
Each copy stands between the 2D finder to the north and the trigger
decision block to the south, and both neighbours abut it. The track stream
pins lie on the north edge and the result pins on the south edge, inside
the centre zone. The register port, the clocks, the resets and the test
pins lie on the west edge. No pin lies on the east edge.

Signals use Metal1 to Metal5 inside the block, and the pins are on Metal4
(north and south) and Metal3 (west). TopMetal2 is left free for the chip.
The tables below are written by ``make pin-table`` from the committed
abstract (views/caulk_zf.lef).

.. include:: pins.rst

2 Supply
========

The block's supply pins are its TopMetal1 stripes (table above): VDD and
VSS alternate every 37.80 um, each net at a pitch of 75.60 um, 2.20 um
wide, running north to south over the whole core. The chip's TopMetal2
grid runs east to west and must strap to every stripe of each net with
TopVia2 where it crosses them. The block has no ring.

The requirements allow a static IR drop of 2% per rail. The block's own
drop, with ideal supplies at its TopMetal1 pins and the testbench's
workload, is given in the table below; the rest of the 2% is the chip's,
for its grid down to those pins.

=====  ========================  ================  =======
Rail   Block's drop              Left to the chip  Run
=====  ========================  ================  =======
VDD    0.090% (1.08 mV of 1.20)  1.910%            r12
VSS    0.092% (1.10 mV of 1.20)  1.908%            r12
=====  ========================  ================  =======

Sign-off computes the drop at the typical corner, 1.20 V, with the power
of the ``func`` workload (section 3), and feeds each net at all of its
TopMetal1 stripes.

3 Power
=======

The power of each mode is given in the table below, at the corner where it
was taken. The func workload is the testbench's ``workload`` run (tracks
back to back, ``clk`` at 7.30 ns, ``cfg_clk`` at 20 ns), with the activity
of the RTL simulation, measured by sign-off's power check on the routed
block. That check judges the typical corner, whose figure is recorded in
runs/signoff.csv. The slow and fast figures come from the same check with
its corner set (``make power-corners``), so that the chip's budget can be
taken at slow (125 C, where leakage is highest) as well.

=======  ==========================================  ========  ==========  =======
Mode     Workload                                    Corner    Power       Run
=======  ==========================================  ========  ==========  =======
func     the testbench's ``workload`` run            slow      40.25 mW    r18
func     the testbench's ``workload`` run            typical   49.25 mW    r12
func     the testbench's ``workload`` run            fast      60.52 mW    r18
shift    no vectors: both clocks at 25 MHz, every    typical   39.5 mW     r12
         net toggling on half the cycles (random
         scan data), an estimate by ``make
         power-shift``
=======  ==========================================  ========  ==========  =======

The slow corner (1.08 V) gives the lowest figure, because the switching
power falls with the square of the supply and outweighs the higher
leakage at 125 C.

4 Clocks and resets
===================

``clk`` and ``cfg_clk`` have no phase relation and may come from
independent sources. Both resets may be asserted at any time, with no
relation to either clock, and must be held for the minimum lengths of the
interface specification (section 6.1).

The 2D finder must be reset together with ``rst_n``. The block takes the
first beat after its reset as a header, so a sender that kept a hit beat
of a cut track would make a false track.

The port budgets count from the mean clock arrival at the block's
registers. The chip's tree must therefore balance that mean arrival, the
insertion below, against the registers of the 2D finder and the decision
block at every corner.

=========  ==========================  ==========================  ==========================
Clock      Slow (mean, latest)         Typical (mean, latest)      Fast (mean, latest)
=========  ==========================  ==========================  ==========================
clk        2.83, 3.00                  1.79, 1.90                  1.21, 1.27
cfg_clk    0.49, 0.50                  0.31, 0.32                  0.21, 0.22
=========  ==========================  ==========================  ==========================

(Insertion in ns, run r12, ``make clock-check``.) What the chip cannot
balance, 5% early and late derate on the block's insertion and on its own
matching delay and its tracking of the insertion across corners, is about
15% of the insertion (specification, section 9.2). Each port path of the
block carries that much slack at every corner, for setup and for hold,
which the clock check measures. The chip's own share of the interface
budgets is then the 2.9 ns of the specification, less its own skew and
jitter within the setup uncertainty of 0.22 ns.

5 Timing views by mode and corner
=================================

``make views`` writes each timing view in a session of its own mode and
corner, so each view carries one corner's delays only. The views carry no
driving cell on the clock ports and no source latency, since the chip's
own tree replaces both.

======  =======  ==============================  ==============================  ===================
Mode    Corner   Timing view (library name)      Constraints                     Parasitics
======  =======  ==============================  ==============================  ===================
func    slow     ``caulk_zf_func_slow.lib``      ``caulk_zf_func.sdc``           ``caulk_zf_slow.spef``
func    typical  ``caulk_zf_func_typ.lib``       ``caulk_zf_func.sdc``           ``caulk_zf_typ.spef``
func    fast     ``caulk_zf_func_fast.lib``      ``caulk_zf_func.sdc``           ``caulk_zf_fast.spef``
shift   slow     ``caulk_zf_shift_slow.lib``     ``caulk_zf_shift.sdc``          ``caulk_zf_slow.spef``
shift   fast     ``caulk_zf_shift_fast.lib``     ``caulk_zf_shift.sdc``          ``caulk_zf_fast.spef``
======  =======  ==============================  ==============================  ===================

The functional views time setup at slow and hold at fast, with typical for
power and slew. The shift views give the scan timing: setup at slow and
hold at fast. Each SDC is the mode's constraints as sign-off reads them
(constraints/func.sdc or shift.sdc, then constraints/caulk_zf.sdc), written
in a session of its own so that it sources no file: clocks, uncertainties,
derates, case analysis, port budgets from the mean clock arrival and the
exceptions. The parasitics of each corner serve both modes: slow with the
extracted capacitance 12% up, fast 12% down, typical nominal.

6 Configuration
===============

After ``rst_n`` the layer table and ``CONTROL`` are zero. Software loads
the 64 table words, waits for ``STATUS.init_done`` and then sets
``CONTROL.enable``. The table should be written only while
``STATUS.busy`` is 0. ``busy`` falls only once every track whose header
has been transferred has left its slot, so the sender must stop at a
track boundary, or ``CONTROL.enable`` be cleared between tracks, before
a table write. A pause within a track keeps ``busy`` at 1 for as long as
it lasts.

In every level before revision 1.2 (1.0, 1.1, the 150 MHz grade, the
compact derivative and the low-power implementation) the register port
front end has a reset hazard. Its synchronizer of the ``clk`` domain's
state is cleared asynchronously by ``rst_n``, and its output enables 34
flip-flops of ``cfg_clk``: the clear of the internal request, the set of
``cfg_ack`` and the load of the 32 bits of ``cfg_rdata``. Where ``rst_n``
falls alone, during a transfer whose internal acknowledge has crossed
back, within the spread of the delays from that clear to the 34
flip-flops before the ``cfg_clk`` edge that takes the acknowledge, the
flip-flops can disagree. The outcomes are the following.

* ``cfg_ack`` rises while the internal request stays high. The next
  transfer then cannot start. After the reset the ``clk`` side performs
  the held request again, and its acknowledge answers the requester's
  next request, so a following write is lost with no sign and a
  following read returns the first request's data.
* ``cfg_ack`` rises with only some bits of ``cfg_rdata`` loaded, so the
  read returns a word mixed from its own data and the previous read's.

The window is a fraction of a ``cfg_clk`` period once per transfer, and
its width was not measured. It is avoided by asserting ``cfg_rst_n`` no
later than ``rst_n``, or by asserting ``rst_n`` alone only while
``cfg_req`` and ``cfg_ack`` are low. Revision 1.2 captures the fall in
``cfg_ack`` alone (interface specification, section 5.1).

7 Test
======

Every flip-flop is a scan flip-flop with an asynchronous reset. In test
mode (``test_mode`` = 1) the reset pins drive every asynchronous reset
directly. The clock gates' test pins are driven by ``scan_en``, so every
gated register is clocked while scan is enabled. Shift runs at 25 MHz on
both clocks (mode ``shift``).

=======  ===========  ========  ==============================================
Chain    Clock        Length    Pins
=======  ===========  ========  ==============================================
0        ``cfg_clk``  86        ``scan_in[0]`` to ``scan_out[0]``
1 to 15  ``clk``      510 each  ``scan_in[i]`` to ``scan_out[i]``
=======  ===========  ========  ==============================================

(Run r12, build/pnr/scan_chains.txt.) A full load takes 510 shift
cycles, 20.4 us at 25 MHz. No chain ends on a synchronizer's first stage.
The chains are stitched by location after placement, and ``make
scan-sim`` shifts a pattern through all sixteen on the final netlist.

Full scan reaches the logic between flip-flops and from the ports to the
first and last flip-flops, including the clock gates' enables. No pattern
generation or fault simulation was run on the block, so no fault coverage
is given. Scan leaves out:

- the eight SRAM arrays and their BIST pins. The BIST pins are tied off
  in the wrapper (``A_BIST_EN`` and ``B_BIST_EN`` at 0, the BIST clocks,
  addresses and data at 0), so the chip cannot reach the macros' own test
  logic. The arrays need a memory test of the chip's, through the
  functional ports: the histogram is written and read by the votes and the
  peak search, and the block clears every word after reset.
- the logic at the SRAM inputs, which no scan flip-flop observes: the
  address, data and enable cones of ports A and B end at the macro pins.
- the logic at the SRAM outputs. Each bank's ``rd_q`` registers capture
  ``B_DOUT`` with no bypass, so during capture they take whatever the macro
  reads. A pattern set must treat that data as unknown, or load the
  macros by functional writes before capture, and the faults between
  ``B_DOUT`` and ``rd_q`` are seen only so.
- the asynchronous reset paths in shift, where ``test_mode`` holds every
  reset released from the pins.

8 Hand-off views
================

``make views`` writes the views below from the routed database into
build/views/. The LEF and the Liberty views are also committed in views/,
and sign-off's ``rebuilt`` check holds them to each new build.

==========================  ==========================================================
View                        Contents
==========================  ==========================================================
``caulk_zf.gds``            layout, with the kit's cells and SRAMs merged
``caulk_zf.lef``            abstract, pins and obstructions on Metal1 to Metal5,
                            supply pins on TopMetal1
``caulk_zf_M_C.lib``        timing view of mode M at corner C (section 5)
``caulk_zf_C.spef``         extracted parasitics of corner C
``caulk_zf.v``              routed netlist
``caulk_zf_M.sdc``          constraints of mode M (section 5)
``flow/slices.tcl``         slice placement script of the bank registers
==========================  ==========================================================

9 Revision 1.1
==============

Revision 1.1 is an ECO on the routed 1.0 block (specification section
10). For the chip it changes only what is given in this section: the
outline, pins, supply stripes, IR-drop shares, clock entry and test ports
of 1.0 stand. The hand-off views of 1.1 come from ``make eco-views`` into
build/eco/views/, and its LEF and Liberty views are committed in
views/1.1/. The LEF equals that of 1.0.

9.1 Register and result bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``MIN_COUNT`` (0x006) holds ``min_count`` in bits 2:0, reset to 0 by
``rst_n`` and kept by ``cfg_rst_n`` alone and by every ``CONTROL``
write. Bit 48 of the result word is ``accept``, 1 when the result's
``count`` is at least ``min_count`` (interface specification, sections 4.3
and 5.2). With ``MIN_COUNT`` left at 0 every result has ``accept`` 1, so
software that does not write it sees bit 48 set. ``ID`` reads 0x435A0101.

9.2 Timing of res_data[48]
~~~~~~~~~~~~~~~~~~~~~~~~~~

``res_data[48]`` is driven from the ``accept`` flip-flop through a port
buffer, like the other result bits. Its arc in the func views is a
``rising_edge`` arc from ``clk``. Its clock-to-output delay at a load of
10 fF is given in the table below, beside that of ``res_data[47]``
(views/1.1, run r18).

================  ==============  ==============  ==============
Pin               Slow            Typical         Fast
================  ==============  ==============  ==============
``res_data[48]``  3.68 - 3.73 ns  2.28 - 2.31 ns  1.52 - 1.54 ns
``res_data[47]``  3.93 - 3.95 ns  2.47 - 2.48 ns  1.67 - 1.67 ns
================  ==============  ==============  ==============

It is now the ``clk`` port with the least hold slack: 0.265 ns at fast
against the 0.191 ns that the chip's residual needs (15% of the latest
insertion, section 4), 0.819 ns at slow (0.450 needed). Setup at the port
leaves 1.002 ns at slow or more, as in 1.0. The clock insertion of 1.1 is
that of 1.0: the new flip-flops hang on existing leaves, and no clock
buffer was added.

9.3 Scan chains
~~~~~~~~~~~~~~~

The four new flip-flops are scan flip-flops on ``clk``. Chain 1 takes
``accept`` and is 511 long, and chain 8 takes the three ``min_count``
flip-flops and is 513 long. The other chains keep their 1.0 lengths (86 on
``cfg_clk``, 510 on ``clk``). A load of the longest chain takes 513 shift
cycles, 20.5 us at 25 MHz.

9.4 Power
~~~~~~~~~

The power of the func workload on revision 1.1 is given in the table
below.

=======  ==========  ==========  ==========  =======
Mode     Slow        Typical     Fast        Run
=======  ==========  ==========  ==========  =======
func     40.28 mW    49.28 mW    60.56 mW    r18
=======  ==========  ==========  ==========  =======

10 Speed grade 150 MHz
======================

The 150 MHz grade (level ``caulk_zf_150``, specification section 11) is
revision 1.1's function implemented a second time with ``clk`` at
6.66 ns. It fills the same slot as the 137 MHz block: the outline
(3008.64 x 752.22 um), the pins, their layers and offsets, the supply
stripes and the clock and test entry are those of sections 1 and 2, and
``make g150-pin-check`` finds its pin and supply tables equal to those of
views/1.1/caulk_zf.lef. Either grade can be placed without a change to
the chip's floorplan. Its views come from ``make g150-views`` into
build/g150/views/, and its LEF and Liberty views are committed in
views/150/.

10.1 Port budgets
~~~~~~~~~~~~~~~~~

The abutting blocks keep the 137 MHz share of the period at 150 MHz. The
budgets of the ``clk`` ports are given in the table below. The register
port and the scan ports keep the budgets of the 137 MHz block.

============================================  ==============  ==============
Interface, against ``clk``                    137 MHz         150 MHz
============================================  ==============  ==============
Track stream in and out (``trk_*``)           2.9 ns          2.65 ns
Result stream in and out (``res_*``)          2.9 ns          2.65 ns
Minimum input and output delay                0.1 / 0.0 ns    0.1 / 0.0 ns
Bound on crossings and reset inputs           7.3 ns          6.66 ns
============================================  ==============  ==============

The 2D finder's output delay and the decision block's input delay must
therefore be held to 2.65 ns at 150 MHz, within the same setup
uncertainty of 0.22 ns. Each ``clk`` port path of the grade carries 15%
of its latest insertion as slack at every corner, as in section 4. The
grade keeps 0.988 ns of setup at ``trk_valid`` at slow against 0.447 ns,
and 0.363 ns of hold at fast against 0.189 ns (run r32).

10.2 Clocks
~~~~~~~~~~~

The grade's ``clk`` insertion and skew are given in the table below
(run r32, ``make g150-clock-check``). Skew is taken over the
register clock pins, and the SRAM read skew between each bank's
``B_CLK`` and its ``rd_q`` registers (specification section 11.4).

=========================  ==============  ==============  ==============
Figure                     Slow            Typical         Fast
=========================  ==============  ==============  ==============
``clk`` mean, latest       2.83, 2.98 ns   1.79, 1.88 ns   1.21, 1.26 ns
``clk`` skew, registers    0.339 ns        0.202 ns        0.124 ns
SRAM read skew, worst      0.020 ns        0.014 ns        0.010 ns
bank
``cfg_clk`` mean, latest   0.54, 0.57 ns   0.34, 0.35 ns   0.23, 0.24 ns
=========================  ==============  ==============  ==============

The chip balances the mean arrival against the neighbours' registers as
for the 137 MHz block. The grade's mean ``clk`` arrival is within 0.01 ns
of that of the 137 MHz block at every corner (2.83, 1.79 and 1.21 ns), so
the same balance serves either grade. ``cfg_clk`` arrives 0.05 ns later at
slow than in the 137 MHz block.

10.3 Power
~~~~~~~~~~

The power of the func workload at 150 MHz is given in the table below,
measured as in section 3 with ``clk`` at 6.66 ns.

=======  ==========  ==========  ==========  =======
Mode     Slow        Typical     Fast        Run
=======  ==========  ==========  ==========  =======
func     45.34 mW    55.51 mW    68.17 mW    r32
=======  ==========  ==========  ==========  =======

The shift mode runs both clocks at 25 MHz as in the 137 MHz block, and
its vectorless estimate by ``make g150-power-shift`` is 40.3 mW at
typical (39.5 mW for the 137 MHz block, run r32).

The grade's static IR drop is 0.121% on VDD and 0.103% on VSS (run
r32), which leaves the chip 1.879% and 1.897% of the 2% per rail.

10.4 Scan chains
~~~~~~~~~~~~~~~~

The grade holds the same 7,740 scan flip-flops as revision 1.1 in 16
chains, stitched by location on its own placement: chain 0 of 86 on
``cfg_clk``, and on ``clk`` chains 4, 8, 12 and 15 of 511 and the rest of
510 (run r31). A load of the longest chain takes 511 shift cycles,
20.4 us at 25 MHz. The order of the flip-flops in each chain is the
grade's own, so the grade needs test patterns of its own.

11 Compact derivative
=====================

The compact derivative (level ``caulk_zf_compact``, specification section
12) is revision 1.1's function at 137 MHz, placed and routed again for a
chip with less room, in a slot of 2,840 x 710 um. It is not
interchangeable with the 1.0 outline. Its outline, its pin offsets and the
number and length of its supply stripes differ from those of sections 1
and 2, so the chip's floorplan must give it a slot of its own. Its views
come from ``make compact-views`` into build/compact/views/, and its LEF
and Liberty views are committed in views/compact/.

11.1 Outline and pins
~~~~~~~~~~~~~~~~~~~~~

The pins keep the sides, order, layers and pitches of release 1.0
(section 1). The stream groups are centred on the compact's centre zone,
and the west groups stand about the middle of the west edge. The tables
below are written by ``make compact-pin-table`` from the committed
abstract (views/compact/caulk_zf.lef).

.. include:: pins_compact.rst

11.2 Supply
~~~~~~~~~~~

The supply pins are the TopMetal1 stripes of the table above, found by
query on the compact's core. They keep the width, the pitch and the x
positions of section 2 and run north to south over the whole core, 37 of
VDD and 38 of VSS. The chip's TopMetal2 grid must strap to every stripe
of each net, as for release 1.0.

The static IR drop limit is 2% per rail, shared between the block and the
chip as in section 2. The compact's own drop is 0.098% on VDD and 0.093%
on VSS (run r41), which leaves the chip 1.902% and 1.907% of the 2% per
rail.

11.3 Port budgets
~~~~~~~~~~~~~~~~~

The port budgets are those of the 137 MHz block (section 4), given in the
table below.

============================================  ==============
Interface                                     Budget
============================================  ==============
Track stream in and out (``trk_*``)           2.9 ns
Result stream in and out (``res_*``)          2.9 ns
Minimum input and output delay                0.1 / 0.0 ns
Register port (``cfg_*``, on ``cfg_clk``)     11 ns
============================================  ==============

Each port path carries 15% of its clock's latest insertion as slack at
every corner, as in section 4. The clock check of run r40 finds 0.738 ns
of setup at ``trk_valid`` at slow against 0.438 ns, 0.367 ns of hold at
``trk_data[7]`` at fast against 0.189 ns, and 0.786 ns of hold at
``res_ready`` at slow against 0.438 ns. On ``cfg_clk`` the hold slack is
0.120 ns at ``cfg_wdata[21]`` at fast against 0.033 ns.

11.4 Clocks
~~~~~~~~~~~

The compact's clock arrivals and skew are given in the table below (run
r40, ``make compact-clock-check``).

=========================  ================  ================  ================
Figure                     Slow              Typical           Fast
=========================  ================  ================  ================
``clk`` mean, latest       2.705, 2.921 ns   1.707, 1.849 ns   1.153, 1.258 ns
``clk`` skew               0.415 ns          0.254 ns          0.173 ns
``cfg_clk`` latest         0.531 ns          0.332 ns          0.218 ns
``cfg_clk`` skew           0.023 ns          0.017 ns          0.013 ns
=========================  ================  ================  ================

The chip balances the block's mean ``clk`` arrival against the
neighbours' registers as in section 4. The compact's mean arrival is
0.13, 0.08 and 0.06 ns earlier than that of release 1.0 (2.83, 1.79 and
1.21 ns) at slow, typical and fast, so the chip's balance for the compact
differs from that for release 1.0 and the 150 MHz grade. The skew lies
within the compact's own budgets (specification section 12.8).

11.5 Power
~~~~~~~~~~

The power of the func workload on the compact is given in the table
below, measured as in section 3, beside that of revision 1.1 in the 1.0
outline.

=========  ==========  ==========  ==========  =======
Level      Slow        Typical     Fast        Run
=========  ==========  ==========  ==========  =======
1.1        40.28 mW    49.28 mW    60.56 mW    r41
Compact    40.41 mW    49.46 mW    60.81 mW    r41
=========  ==========  ==========  ==========  =======

The compact's wires are 6.4% shorter, but its clock tree holds more
buffers, so its power is 0.4% higher at typical. The shift mode's
vectorless estimate by ``make compact-power-shift`` is 39.4 mW at
typical (39.5 mW for the 1.0 block, run r41).

11.6 Scan chains
~~~~~~~~~~~~~~~~

The compact holds the same 7,740 scan flip-flops as revision 1.1 in 16
chains, stitched by location on its own placement: chain 0 of 86 on
``cfg_clk``, and on ``clk`` chains 4, 8, 12 and 15 of 511 and the rest of
510 (run r40, floorplan target check). A load of the longest chain takes
511 shift cycles, 20.4 us at 25 MHz. The order of the flip-flops in each
chain is the compact's own, so the compact needs test patterns of its
own.

11.7 Views
~~~~~~~~~~

``make compact-views`` writes the views of section 8 from the compact's
routed database into build/compact/views/, under the same file names. The
LEF and the Liberty views are committed in views/compact/, and sign-off's
``rebuilt`` check of the level holds them to each new build.

12 Low-power implementation
===========================

The low-power implementation (level ``caulk_zf_lp``, specification
section 13) is revision 1.1's function at 137 MHz with less power, cycle
for cycle the same at every port. It takes revision 1.1's slot: the
outline, the pins and the supply stripes equal those of revision 1.1
(``make lp-pin-check`` compares its LEF with views/1.1/'s), so the tables
of sections 1 and 2 hold for it unchanged. Its views come from ``make
lp-views`` into build/lp/views/ under the file names of section 8, and
its LEF and Liberty views are committed in views/lp/.

12.1 Power
~~~~~~~~~~

The power of the func workload on the low-power block is given in the
table below, measured as in section 3, beside that of revision 1.1.

==============  ==========  ==========  ==========  =======
Level           Slow        Typical     Fast        Run
==============  ==========  ==========  ==========  =======
1.1             40.28 mW    49.28 mW    60.56 mW    r41
Low-power       29.10 mW    35.46 mW    43.60 mW    r51
==============  ==========  ==========  ==========  =======

The shift mode's vectorless estimate by ``make lp-power-shift`` is
39.2 mW at typical (39.5 mW for the 1.0 block), because scan shift opens
every gate.

Sign-off charges each macro's clock-pin power by the duties of its
enable pins as if they were independent, while ``A_MEN`` and ``A_WEN``
are one net, as are ``B_MEN`` and ``B_REN`` (specification 13.3). The
chip's power budget should therefore take the macros by access count.
The table below gives the workload's macro power both ways, from the
accesses that the count check counts on the RTL (writes at 18.4562 pJ
and reads at 14.192 pJ, the macro's typical Liberty, over the run of
9,143 ``clk`` cycles).

==============  ==========  ==========  ============  ===============  =======
Level           Writes      Reads       By count      Sign-off, typ    Run
==============  ==========  ==========  ============  ===============  =======
1.0, 1.1        44,183      42,135      21.2 mW       12.86 mW         r51
1.2, 150 MHz    44,183      42,135      23.2 mW       not split        r41
1.3, compact    44,183      42,135      21.2 mW       12.86 mW         r51
Low-power       23,901      42,135      15.6 mW       7.62 mW          r51
==============  ==========  ==========  ============  ===============  =======

The count check runs revision 1.1's RTL. The 1.0 RTL was not counted.
Revision 1.1's patches change only the top level, the register block and
the result output, not the banks, the votes or the scans, and the
workload's inputs are the same, so 1.0 is taken at 1.1's counts. The
grade runs the same cycles at 6.66 ns (60.9 us), and the compact is 1.1's
netlist. Where the chip takes the block's power from sign-off's figure,
it should add the difference of the two columns, 8.3 mW for 1.0, 1.1 and
the compact and 8.0 mW for the low-power block at typical. The grade's
sign-off figure was not split into its groups in this release.

12.2 Supply
~~~~~~~~~~~

The static IR drop of the low-power block is 0.076% on VDD and 0.076% on
VSS (run r51), against 0.090% and 0.092% for revision 1.1, which leaves
the chip the rest of the 2% per rail as in section 2.

12.3 Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power block's clock arrivals and skew are given in the table
below (run r51, ``make lp-clock-check``).

=========================  ================  ================  ================
Figure                     Slow              Typical           Fast
=========================  ================  ================  ================
``clk`` mean, latest       3.044, 3.245 ns   1.920, 2.027 ns   1.293, 1.351 ns
``clk`` skew               0.365 ns          0.198 ns          0.124 ns
``cfg_clk`` latest         0.493 ns          0.308 ns          0.204 ns
``cfg_clk`` skew           0.022 ns          0.017 ns          0.013 ns
=========================  ================  ================  ================

The skew and latest insertion lie within 1.0's budgets (0.39, 0.25 and
0.17 ns, 3.85, 2.40 and 1.65 ns). The mean ``clk`` arrival is 0.21, 0.13
and 0.08 ns later than that of release 1.0 (2.83, 1.79 and 1.21 ns) at
slow, typical and fast, because the gated groups are deeper and the tree
is balanced at both corners. The chip's balance of the block's mean
arrival against the neighbours' registers (section 4) must therefore be
set for the low-power block where it replaces revision 1.1. The port
budgets of section 4 hold: the clock check of run r51 finds 0.656 ns of
setup at ``trk_valid`` at slow against 0.487 ns, 0.370 ns of hold at
``scan_in[12]`` at fast against 0.203 ns, and on ``cfg_clk`` 0.127 ns of
hold at ``cfg_wdata[18]`` at fast against 0.031 ns.

12.4 Scan chains and test
~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power block holds 7,823 scan flip-flops in 16 chains, stitched
by location on its own placement: chain 0 of 86 on ``cfg_clk``, and on
``clk`` chains 1, 6 and 11 of 515 and the rest of 516 (run r50,
floorplan target check). A load of the longest chain takes 517 shift
cycles, 20.7 us at 25 MHz. The order of the flip-flops is the block's
own, so it needs test patterns of its own. Every clock gate takes
``scan_en`` as its test enable and is open during shift. The peak
search's gate stands three times in the layout (the gate and its clones
of specification 13.8), each with the same enables.

13 Revision 1.2: memory self-test
=================================

Revision 1.2 (level ``caulk_zf_mbist``, specification section 14) is
revision 1.1's function with a built-in self-test of the eight histogram
SRAMs, implemented on the low-power block's sources. It takes revision
1.1's slot and pins: no port is added, and the outline, pins and supply
stripes equal those of revision 1.1 (``make mbist-pin-check`` compares
its LEF with views/1.1/'s), so the tables of sections 1 and 2 hold for it
unchanged. Its views come from ``make mbist-views`` into
build/mbist/views/ under the file names of section 8, and its LEF and
Liberty views are committed in views/mbist/.

13.1 Self-test procedure
~~~~~~~~~~~~~~~~~~~~~~~~

A test is started and read over the register port (interface section 8).
The sequence is given below.

1. Write 0x00000001 to ``MBIST_CONTROL`` (0x200).
2. Read ``MBIST_STATUS`` (0x201) until ``done`` (bit 1) is 1. The test
   takes 5,127 ``clk`` cycles (37.4 us at 137 MHz) once the block is idle.
   A track in flight or a result that waits at the result port delays
   its begin without bound, and ``pass`` reads 0 until the test has
   ended, so a fixed wait is not enough. ``trk_ready`` stays low from the
   track boundary to the end.
3. ``pass`` (bit 2) is 1 when every bank passed. ``fail`` (bits 15:8)
   has a bit for each failing bank b, whose ``MBIST_RESULT_b`` (0x210 +
   2b) gives the address, background and March element of the first
   failing read and the number of failing reads, and whose
   ``MBIST_SYNDROME_b`` (0x211 + 2b) gives the failing bits.
4. The block resumes the function by itself, once ``CONTROL.enable`` is
   1. Every histogram word is zero after the test, as after the initial
   clear, and ``CONTROL``, the layer table and ``MIN_COUNT`` keep their
   values. A start made while the stream is paused within a track takes
   the rest of that track first, with ``enable`` 0.

The result stays readable until the next test begins or ``rst_n``. A
start during a test is ignored. ``rst_n`` during a test ends it, and the
initial clear then writes every word. The chip's test controller should
hold ``cfg_req`` low across a ``cfg_rst_n`` that cuts a start write,
because a request still high after the reset starts a second test once
the first has ended.

13.2 What the test covers
~~~~~~~~~~~~~~~~~~~~~~~~~

The test covers stuck-at, transition, address-decoder and the coupling
faults between words that March C- detects, in the bits and port
directions that the function uses (specification 14.9). It does not test
port A reads, port B writes, the bit mask, retention or pattern-sensitive
faults, and it does not reach each macro's functional inputs (``A_ADDR``,
``A_DIN``, ``A_MEN``, ``A_WEN``, ``B_ADDR``, ``B_MEN``, ``B_REN``), their legs
of the macro's input multiplexer or the hold delay cells in front of them.
Scan does not reach them either, since the macros are outside the chains.

These inputs are covered by a functional sequence after the self-test.
Load the layer table, set ``CONTROL.enable`` and send tracks whose
candidates vote into every bank, every track slot and both halves of the
z0 bins, so that every column takes a vote in every slot, and check each
result against the reference model. A bank whose functional write enable
or address bit is stuck then gives a wrong peak or refit for the tracks
that use it. The testbench's workload case is such a sequence for the
banks: its 49 tracks use the four slots in turn, and every bank takes
between 2,837 and 3,134 port A writes and between 5,159 and 5,342 port B
reads in it on the low-power sources (specification 13.3).

13.3 Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock arrivals and skew of the revision 1.2 block are given in the
table below beside those of release 1.0 (section 4) and the low-power
block (run r51), from the clock check of run r70 (``make
mbist-clock-check``).

==============================  ================  ================  ================
Figure                          Slow              Typical           Fast
==============================  ================  ================  ================
``clk`` mean, 1.0               2.83 ns           1.79 ns           1.21 ns
``clk`` mean, low-power         3.044 ns          1.920 ns          1.293 ns
``clk`` mean, revision 1.2      3.271 ns          2.062 ns          1.389 ns
``clk`` latest, revision 1.2    3.489 ns          2.181 ns          1.466 ns
``clk`` skew, revision 1.2      0.366 ns          0.213 ns          0.147 ns
``cfg_clk`` latest, skew        0.522, 0.023 ns   0.323, 0.015 ns   0.212, 0.010 ns
==============================  ================  ================  ================

The skew and latest insertion lie within 1.0's budgets (0.39, 0.25 and
0.17 ns, 3.85, 2.40 and 1.65 ns), the skew at slow 24 ps inside. The mean
``clk`` arrival is 0.44, 0.27 and 0.18 ns later than 1.0's and 0.23,
0.14 and 0.10 ns later than the low-power block's at slow, typical and
fast, so the chip's balance of the block's mean arrival against the
neighbours' registers (section 4) must be set for revision 1.2 where it
replaces revision 1.1 or the low-power block. The port budgets of
section 4 hold: the clock check finds 0.672 ns of setup at ``trk_valid``
at slow against 0.523 ns, 0.341 ns of hold at ``res_ready`` at fast
against 0.220 ns, and on ``cfg_clk`` 0.099 ns of hold at ``cfg_req`` at
fast against 0.032 ns.

13.4 Scan chains and test
~~~~~~~~~~~~~~~~~~~~~~~~~

The revision 1.2 block holds 8,860 scan flip-flops in 16 chains,
stitched by location on its own placement: chain 0 of 86 on ``cfg_clk``,
and on ``clk`` chain 1 of 584 and the rest of 585 (run r70, final target
check). A load of the longest chain takes 586 shift cycles, 23.4 us at
25 MHz. The order of the flip-flops is the
block's own, so it needs test patterns of its own. ``test_mode`` holds
every macro's ``BIST_EN`` low, so scan shift and capture never switch a
macro's input multiplexer. The self-test's gate stands six times in the
layout, the gate and its clones for columns 0 to 3 and the east half of
the centre, each with the same enables and ``scan_en`` as test enable.

13.5 Power and supply
~~~~~~~~~~~~~~~~~~~~~

The power of the func workload on the revision 1.2 block is given in the
table below, measured as in section 3, beside that of the low-power
block. The workload starts no self-test.

==============  ==========  ==========  ==========  =======
Level           Slow        Typical     Fast        Run
==============  ==========  ==========  ==========  =======
Low-power       29.10 mW    35.46 mW    43.60 mW    r57
Revision 1.2    30.42 mW    37.07 mW    45.52 mW    r70
==============  ==========  ==========  ==========  =======

The macros make the same accesses as in the low-power block (count check
of run r70), so their power by access count is the low-power block's,
15.6 mW at typical, against 7.62 mW as sign-off charges them (section
12.1). The chip's power budget should take the larger figure, 8.0 mW
more than sign-off's. During a self-test the eight macros make one
operation in every cycle for 37.4 us, half writes and half reads of the
first and second backgrounds, and the test's own registers are clocked.
That mode was not simulated for power. The shift mode's vectorless
estimate by ``make mbist-power-shift`` is 45.8 mW at typical (39.2 mW for
the low-power block), because scan shift opens every gate, the self-test
gate among them.

The static IR drop of the revision 1.2 block is 0.069% on VDD and
0.079% on VSS at typical (run r70), against 0.076% on each for the
low-power block, which leaves the chip the rest of the 2% per rail as in
section 2.

13.6 Views
~~~~~~~~~~

The views of revision 1.2 are those of section 8, written by ``make
mbist-views`` into build/mbist/views/. Its LEF equals that of revision
1.1, and its Liberty views carry the block's own register paths and the
port timing of revision 1.1.

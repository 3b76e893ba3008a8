.. ============================================================================
.. floorplan.rst : Caulk-ZF outline, zones, pins, grid and clock
.. ============================================================================

==========================================
Caulk-ZF floorplan
==========================================

1 Size
======

The floorplan is derived from the first synthesis of the complete RTL with
``LANES`` = 8 (ORFS, ABC area script, mapped at the slow corner against
7.30 ns). The figures are given in the table below. Areas are LEF areas, as
the utilization uses them.

=======================================  ==============================
Item                                     Value
=======================================  ==============================
Standard cells after synthesis           42,575 (703,398 um²)
Buffers inserted by ABC, removed         2,859
Tie cells, one for each load             1,271
Standard cells at the floorplan          40,956 (671,620 um²)
Flip-flops                               7,596 (84 on ``cfg_clk``)
Clock gates                              111
SRAM macros                              8 (460,164 um²)
=======================================  ==============================

The cells come out 20% above the plan's estimate of 560,000 um², mostly in
the slot contexts and the layer table (1,800 and 1,904 flip-flops). Scan
replacement adds about 110,000 um² after the floorplan, because every
flip-flop grows from 12.96 to 16.80 um. The starting utilization counts
the cells before scan, as synthesis gives them.

2 Outline
=========

At 52% utilization the cells and macros need a core of 2,176,500 um². With
an outline of 4:1 and margins of 11.52 um (24 sites) in x and 11.34 um
(3 rows) in y, the outline is given in the table below. Both margins keep
the rows and sites on the routing tracks, which run at 0.48 um in x and
0.42 um in y on Metal1 to Metal5.

=======================================  ==============================
Item                                     Value
=======================================  ==============================
Die                                      3,008.64 x 752.22 um (4.000:1)
Core                                     2,985.60 x 729.54 um, 193 rows
Utilization at the floorplan             52.0%
=======================================  ==============================

3 Macro rows
============

The macros stand in two rows along the long edges, four in each. Bank 2i
stands in the north row (R0) and bank 2i+1 below it in the south row (MX),
so all pins of both rows face the band between them. Bank column i holds
banks 2i and 2i+1, and the columns run west to east in bank order. Each
pin edge lies on a row boundary, 37 rows from the core edge.

The keep-outs are two rows (7.56 um) in front of each pin edge, for the
escape of the Metal2 pins, and 10 um at the sides. Rows are cut under the
macros and their keep-outs, and a row segment shorter than 40 um is
removed, because it would lie between two TopMetal1 stripes of one net.
The band between the keep-outs holds 115 rows (434.70 um).

The macro rows are given in the table below.

==========  ============  ============================  ===========
Row         Orientation   y (um)                        Pin edge
==========  ============  ============================  ===========
North       R0            601.02 to 737.99              601.02
South       MX            14.23 to 151.20               151.20
==========  ============  ============================  ===========

4 Zones
=======

The zones along x are given in the table below, with the units that each
holds and the density of those units at the floorplan. A zone's density
counts its free rows only.

==============  ==================  ==========================================  =========
Zone            x (um)              Units                                       Density
==============  ==================  ==========================================  =========
West            0 to 100.32         register port, reset synchronizers and      33%
                                    distribution, clock and test entry
Columns 0, 1    100.32 to 960.43    banks 0 to 3, their lanes                   18%
Centre          960.43 to 2107.20   track input, slot contexts, layer table,    63%
                                    transform, vote sequencer, peak search,
                                    centroid, refit, result output
Columns 2, 3    2107.20 to 2967.31  banks 4 to 7, their lanes                   18%
East            2967.31 to 3008.64  fill and repair buffers                     0%
==============  ==================  ==========================================  =========

The units of the centre take 514,538 um². At 60% the centre holds 493,200
um², so about 21,300 um² of its logic (part of the slot contexts or of the
layer table) is placed in the bands of columns 1 and 2. Each of those
bands has room for 80,000 um² beyond its lanes and bank control at 60%. The
global placer's target density of 0.60 enforces the limit.

The two columns of a pair stand 20.16 um apart (their side keep-outs),
and not 140 um apart as first planned, because the centre needs the
width. The west zone keeps 100 um for the 117 pins of its edge and the
register port.

5 Pins
======

The pins are placed by the floorplan script from queries on the port
names, on the routing tracks, in groups centred as the table below gives.
Within a group the ports follow the order of the table, and bus bits run
in ascending order, west to east or south to north.

===========================================  =====  ======  =====  ===========
Ports                                        Edge   Layer   Pitch  Centre
===========================================  =====  ======  =====  ===========
``trk_valid``, ``trk_last``,                 north  Metal4  4.80   x 1,533.82
``trk_ready``, ``trk_data``
``res_valid``, ``res_ready``,                south  Metal4  4.80   x 1,533.82
``res_data``
``rst_n``, ``clk``, ``cfg_clk``,             west   Metal3  10.08  y 376.11
``cfg_rst_n``
``cfg_req``, ``cfg_we``, ``cfg_ack``,        west   Metal3  3.36   y 566.11
``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
``test_mode``, ``scan_en``, ``scan_in``,     west   Metal3  5.04   y 226.11
``scan_out``
===========================================  =====  ======  =====  ===========

The stream pins lie in the middle of the centre zone, where no macro
blocks Metal1 to Metal4. The clock pin lies at the middle of the west
edge, on the axis of the band.

6 Power grid
============

The grid is given in the table below. It is built on the floorplan, after
scan replacement, and checked with check_power_grid on VDD and VSS there
and again after placement.

==========  ==========  =======  =================================  ==============================
Layer       Direction   Width    Pitch                              Use
==========  ==========  =======  =================================  ==============================
Metal1      horizontal  0.44 um  one rail a row                     cell rails
Metal5      horizontal  2.00 um  30.24 um, VDD and VSS 15.12 apart  whole core, macro supply pins
TopMetal1   vertical    2.20 um  75.60 um, VDD and VSS 37.80 apart  block supply pins
==========  ==========  =======  =================================  ==============================

The rails join TopMetal1 by via stacks, and Metal5 joins TopMetal1 where
they cross. The SRAM's supply pins stand upright on Metal4: ``VDD!`` over
47 um from the pin edge, ``VDDARRAY!`` over the 83.56 um beyond it and
``VSS!`` over the full height. A pitch of 30.24 um puts at least one
stripe of each net across every pin, and a macro grid joins them by
Metal4 to Metal5 vias. ``VDD!`` and ``VDDARRAY!`` both join VDD. Nothing is
drawn on TopMetal2. Signals use Metal2 to Metal5.

7 Clock structure
=================

The clock sinks of the first synthesis are given in the table below, by
zone.

==============  ==================  ===========  ============
Zone            ``clk`` flip-flops  Clock gates  SRAM clocks
==============  ==================  ===========  ============
West            143                 0            0
Columns 0, 1    756                 4            8
Centre          5,857               103          0
Columns 2, 3    756                 4            8
==============  ==================  ===========  ============

The 84 ``cfg_clk`` flip-flops all lie in the west zone, next to the
``cfg_clk`` pin. ``clk`` enters at the middle of the west edge and runs as
a trunk along the middle of the band, with a tap for columns 0 and 1, one
for the centre and one for columns 2 and 3. Each bank's ``A_CLK`` and
``B_CLK`` pins (195 and 225 um from the macro's west edge) stand in front
of its address slice, so the bank's clock pins and its slice registers
share one branch. The library's fanout limit of 8 also binds the tree.

The clock tree stage (``flow/cts.tcl``) places the trunk: buffers every
400 um at most from the west entry to the centre, then a split west to the
pair of columns 0 and 1, one to the centre and one east to the pair of
columns 2 and 3, with the same number of stages to every tap. Each tap
drives a branch for each of its banks (slice registers, then the SRAM
clock pins at the same depth), one for the rest of its zone and one for
its clock gates, and the tree builder builds the trees below the branches
and the gates. Three steps then even out the arrivals at the slow corner:
sinks that the tree builder hung above the leaves move to a leaf; each
branch and each gate's tree is a group, and an early group gets buffers
ahead of it toward the first round's latest group mean; and a leaf early
by more than 0.14 ns gets buffers ahead of it. The budgets that the tree
must meet are derived in the specification (section 9.2), and the
diagnosis of the tree is in runs/clock_tree.rst.

8 Bank slices
=============

Each bank's read, forwarding and write-back registers are placed as bit
slices in the first rows in front of its pins, by a script that finds them
by name, and are left FIRM. Bit i takes the four rows in front of its
``B_DOUT`` and ``A_DIN`` pins, in the order ``rd_q``, ``fwd_q``,
``wr_mask_q`` and ``wb1_data``, nearest the pins first. A scan flip-flop
is 16.80 um wide, and a bit's pins repeat every 17.68 um.

The address and control registers (32 of the bank control and the 13 of
its lane's address stage) fill seven rows of seven in front of the address
pins, between bits 7 and 8, in pipeline order. The eight banks hold 872
sliced registers.

9 Scan chains
=============

Every flip-flop is replaced by its scan twin after the floorplan, and
every scan enable and clock gate test pin is driven by ``scan_en``. Sixteen
chains are stitched by location after global placement. Chain 0 holds the
84 ``cfg_clk`` flip-flops. Chains 1 to 15 split the ``clk`` flip-flops
into bands of equal count along y, about 500 each, and each runs east along
the lower half of its band and back west along the upper half, so both
ends lie near the scan pins. A synchronizer's first stage is always
followed by its second stage, so no chain ends on a first stage. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``.

10 Compact derivative
=====================

The compact derivative places revision 1.1's netlist in a slot of 2,840 x
710 um (specification, section 12). Its floorplan follows the rules of
sections 2 to 9 on the smaller outline. The main figures are given in the
table below beside those of release 1.0.

=============================  ===============================  ===============================
Item                           Release 1.0                      Compact
=============================  ===============================  ===============================
Die                            3,008.64 x 752.22 um             2,840.00 x 710.00 um
Core                           2,985.60 x 729.54 um             2,816.64 x 684.18 um
Core area                      2,178,115 um²                    1,927,089 um²
Rows                           193                              181
Band between the keep-outs     115 rows (434.70 um)             103 rows (389.34 um)
North row (R0), pin edge       y 601.02                         y 555.66
South row (MX), pin edge       y 151.20                         y 151.20
Bank columns, x (um)           100.32, 540.48, 2,107.20,        100.32, 540.48, 1,938.24,
                               2,547.36                         2,378.40
Centre, x (um)                 960.43 to 2,107.20               960.43 to 1,938.24
Centre width                   1,146.77 um                      977.81 um
Starting utilization           52.7%                            59.6%
=============================  ===============================  ===============================

The starting utilizations count the released netlists before scan, 1.0's
(688,046 um²) and 1.1's (688,287 um²), with the macros. The margins, the
keep-outs, the column step and the pair gap are those of release 1.0, so
the whole loss of length comes out of the centre and the loss of height
out of the band.

The zones keep their order along x. Their cell areas after scan against
their free rows are given in the specification (section 12.3). The centre
cannot hold the layer table, which leaves it for a placement region over
the bands of bank columns 0 and 1, from x 90.32 to 1,168.88 and y 211.68
to 495.18, at a fill of 0.55. The region leaves a lane strip of 14 rows
(52.92 um) along each macro row, where the slices, the lanes and the
repair buffers are placed. The region holds only through global
placement, and legal placement, the clock tree and repair treat the band
like any other (specification, section 12.3). The slot contexts stay in
the centre. Global placement runs at a density of 0.70 without padding
(specification, section 12.4).

The pins keep the sides, order, layers and pitches of section 5, in
groups centred as the table below gives.

===========================================  =====  ======  =====  ===========
Ports                                        Edge   Layer   Pitch  Centre
===========================================  =====  ======  =====  ===========
``trk_valid``, ``trk_last``,                 north  Metal4  4.80   x 1,449.34
``trk_ready``, ``trk_data``
``res_valid``, ``res_ready``,                south  Metal4  4.80   x 1,449.34
``res_data``
``rst_n``, ``clk``, ``cfg_clk``,             west   Metal3  10.08  y 355.00
``cfg_rst_n``
``cfg_req``, ``cfg_we``, ``cfg_ack``,        west   Metal3  3.36   y 545.00
``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
``test_mode``, ``scan_en``, ``scan_in``,     west   Metal3  5.04   y 205.00
``scan_out``
===========================================  =====  ======  =====  ===========

The stream pins lie in the middle of the centre zone. On the west edge the
clocks and resets stand at the middle, the register port 190 um above it
and test 150 um below, as in 1.0. The power grid, clock structure, bank
slices and scan chains follow sections 6 to 9, found by query on the new
macro places. The slice sites of the compact are committed as its
reference (``tests/slices/compact_slice_sites.txt``).

11 Antenna diodes at the macros
===============================

The SRAM's LEF gives each input pin its gate area and leaves out the
macro's own metal, which takes up to 81 of the antenna limit of 200 on
Metal2 (``ANTENNAMAXAREACAR``). The router's antenna check counts only the
block's wires, so a net into an SRAM can break the rule in the GDS while
the check passes. The gates on a net that an SRAM drives are in the same
position, because the macro's driver joins them only through metal that
the abstract does not show. The levels ``caulk_zf``, ``caulk_zf_eco``,
``caulk_zf_compact`` and ``caulk_zf_lp`` therefore carry an
``sg13g2_antennanp`` diode on every SRAM signal input and beside every
gate that an SRAM drives (``MACRO_DIODES = 1``, ``flow/macro_diodes.tcl``).
The 150 MHz grade and revision 1.2 are built without them, since the
project's antenna check (Caulk-ZF verification, section 7), which runs at
every level, passes on their final GDS: the grade's has no gate over 220
and eight between 205.4 and 211.2 on Metal4 (run r89), revision 1.2's
none over 220 and eight between 200.2 and 200.4 on Metal4 (run r90).

The diodes are placed ahead of global placement, FIRM in the free site
nearest the pin, in the rows in front of the pin edge beyond its keep-out.
The bank slices fill most of the first four rows there, so most input
diodes stand in the fifth and sixth. A diode keeps clear of the widest
size of each FIRM neighbour, which repair may size up in place. Two pins
on one net, such as ``A_WEN`` and ``A_MEN``, share a diode. The clock pins
``A_CLK`` and ``B_CLK`` get a spare diode, unconnected, which joins the
pin's leaf net once the clock tree is built. A net that a repair splits
later gets a diode of its own in the global route stage or the routed
ECO stage, and each of these stages stops if an SRAM pin or a gate that
an SRAM drives has no diode on its net within 100 um.

The diodes of each level's final layout (run r85; the low-power level's
layout of run r88 keeps the same) are given in the table below. The distance is counted from the pin, or from the gate's centre,
to the diode's centre, in x plus y.

=====================================  ================  ================  ================
Item                                   1.0 and 1.1       Compact           Low-power
=====================================  ================  ================  ================
SRAM signal inputs                     1,440             1,440             1,440
Gates that the SRAMs drive             128               128               128
Diodes at the macros                   1,544             1,546             1,553
Farthest diode from its SRAM input     61.9 um           61.9 um           82.3 um
=====================================  ================  ================  ================

.. ============================================================================
.. integration.rst : rules for placing Caulk-ZF in the chip
.. ============================================================================

==========================================
Caulk-ZF integration notes
==========================================

1 Placement in the chip
=======================

The chip holds four copies of Caulk-ZF, one for each azimuthal quadrant.
Each copy stands between the 2D finder to the north and the trigger
decision block to the south, and both neighbours abut it. The track stream
pins lie on the north edge and the result pins on the south edge, inside
the centre zone. The register port, the clocks, the resets and the test
pins lie on the west edge.

Signals use Metal1 to Metal5 inside the block. The block's supply pins are
its TopMetal1 stripes. TopMetal2 is left free for the chip.

2 Clocks and resets
===================

``clk`` and ``cfg_clk`` have no phase relation and may come from
independent sources. Both resets may be asserted at any time, with no
relation to either clock, and must be held for the minimum lengths of the
interface specification (section 6.1).

The 2D finder must be reset together with ``rst_n``. The block takes the
first beat after its reset as a header, so a sender that kept a hit beat
of a cut track would make a false track.

3 Configuration
===============

After ``rst_n`` the layer table and ``CONTROL`` are zero. Software loads
the 64 table words, waits for ``STATUS.init_done`` and then sets
``CONTROL.enable``. The table should be written only while
``STATUS.busy`` is 0.

4 Test
======

In test mode the reset pins drive every asynchronous reset directly. The
sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. The
``cfg_clk`` flip-flops form one chain of their own. The SRAMs are not in
the chains.

5 Hand-off views
================

``make views`` writes the views below from the signed-off database. Each
timing view is written in a session of its own corner, so the fast view
carries fast delays only. The timing views carry no driving cell on the
clock ports, whose delay the chip's own clock buffers replace.

==================  ==========================================================
View                Contents
==================  ==========================================================
``caulk_zf.gds``    layout, with the kit's cells and SRAMs merged
``caulk_zf.lef``    abstract, pins and obstructions on Metal1 to Metal5,
                    supply pins on TopMetal1
``caulk_zf_C.lib``  timing view for C = ``slow``, ``typ`` and ``fast``
``caulk_zf_C.spef`` extracted parasitics for each corner (slow with the
                    capacitance 12% up, fast 12% down)
``caulk_zf.v``      routed netlist
``caulk_zf.sdc``    constraints as the flow reads them: functional clock
                    periods, with ``test_mode`` and ``scan_en`` free
==================  ==========================================================

The chip's clock tree must allow for the block's own insertion delay, the
mean clock arrival at its registers, which is given in the table below
(run r09).

=========  ========  ========  ========
Clock      Slow      Typical   Fast
=========  ========  ========  ========
clk        3.12 ns   1.97 ns   1.33 ns
cfg_clk    0.49 ns   0.31 ns   0.21 ns
=========  ========  ========  ========

The slice placement script of the bank registers is ``flow/slices.tcl``.

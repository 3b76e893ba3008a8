.. ============================================================================
.. placement.rst : runs r03 and r04, placement at 7.30 ns
.. ============================================================================

==========================================
r03 and r04 Placement
==========================================

1 Runs
======

Both runs took the block from ORFS synthesis through the project's stages
(floorplan, scan replacement and chains, power grid, slice placement,
global placement, detailed placement with timing repair at the slow and
fast corners) with 8 threads, in about 3.5 minutes. The outline is
3008.64 x 752.22 um (4:1) at 52% starting utilization. The picture below
is of r04, drawn by flow/image.tcl and reduced with ImageMagick.

.. image:: place_r04.png

2 r03: a crossing timed as a clk path
=====================================

r03 (commit d14a8d4) ended at -2.139 ns of setup slack in ``func``. Every
failing endpoint was the enable of a layer table clock gate:

::

    cfg_port/port_addr[*] (cfg_clk) -> layer_table decode
        -> layer_table/g_word[*].word_gate/gate_cell/GATE (clk)    -2.139

The register port constraints bounded the crossing from ``cfg_clk``
registers to ``clk`` registers only, so the clock gates' enables were
timed between the unrelated clocks, 0.1 ns apart. The bound was extended
to the clock gates (commit 6df8756). The worst ``clk`` path then lay in
the refit, from the slot register through the slot context's read and the
hit selection to the residual logic, at -0.08 ns. The refit now registers
the hit index and the selected hit before the multiplier (commit
aa3fd16).

3 r04: placement met
====================

The report lines of r04 (commit aa3fd16) are below.

::

    func slow max worst slack 0.185 ns
    func fast min worst slack 0.040 ns
    tns max 0.00
    Design area 1296933 um^2 60% utilization.
    Total cells:                   46993
    [INFO GPL-1005] Routability final weighted congestion: 1.0439

The worst paths are now the refit's sums (``refit/sum_sz[30]``, +0.18 ns).
The figures before and after are given in the table below.

=========================  ==========  ==========
Figure                     r03         r04
=========================  ==========  ==========
Setup WNS, slow (ns)       -2.139      +0.185
Setup TNS, slow (ns)       -133.03     0.00
Hold WNS, fast (ns)        +0.023      +0.040
Cells after placement      48,010      46,993
Utilization                60%         60%
=========================  ==========  ==========

4 Not checked
=============

Hold is repaired with ideal clocks, and no clock tree, routing or
extraction has run. The global placer's congestion of 1.04 is above 1.0,
so the channels at the macro rows and the centre must be read in the
global routing map before detailed routing. The zone densities after
placement in r04 were 47% (west), 57% (columns 0 and 1), 49% (centre) and 49%
(columns 2 and 3).

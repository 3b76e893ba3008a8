.. ============================================================================
.. third_pass.rst : run r07, table read register and routed ECO stage
.. ============================================================================

==========================================
r07 Table read register and routed ECO
==========================================

1 Run
=====

Commit 1107a00 registers the layer table's read word beside the table,
with the register port's acknowledge one cycle later. The flow gained a
stage ``eco`` after detailed routing: the routed database is extracted in
a session of its own, hold is repaired to 0.04 ns at slow and fast on the
extracted wires, and the layout is routed again. The flow's extraction now
scales the capacitance by 1.12 at slow and 0.88 at fast, as the extraction
corners of sign-off do, and the routing stage runs up to three antenna
rounds. The run went from synthesis to GDS in about 50 minutes on 8
threads. Sign-off then ran ``--only routing,antenna,drc,lvs,electrical,
slack``.

2 Result
========

The flow's routed timing before the ECO matched sign-off's figures of r06
to the picosecond on the same database (setup -1.39 ns, hold -0.057 ns,
the two SRAM enable slews), so the flow now judges routed timing as
sign-off does. The tool's lines on r07 are below.

::

    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1853 s
    FAIL  antenna      nothing fails under the pending row caulk_zf:antenna: remove the row
    FAIL  slack        setup/func/slow_1p08V_125C: -1.1982 ns (at least 0),
                       cfg_regs/req_addr[0]$_DFFE_PP_/Q to layer_table/read_q[12]$_DFFE_PP_/D;
                       40 of 15728 endpoints miss, by 18.07 ns in all
                       nothing fails under the pending row caulk_zf:slack:hold/func/*
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
                       fanout22865/X 401.3 fF (at most 300)

Hold, antenna and the SRAM enable slews pass. The endpoints that miss
setup are all in the layer table, as the table below gives.

==================================  =========  ==========
Endpoints                           Count      WNS (ns)
==================================  =========  ==========
``layer_table/read_q``              32         -1.20
``layer_table`` word clock gates    7          -0.69
``layer_table/constant_q``          1          -0.10
==================================  =========  ==========

3 Cause
=======

The read register moved only the way back out of the cycle. The path
still ran from the request copy at the west edge through the address
decode and the 64-word multiplexer across the table: 3.3 ns of its 7.1 ns
were single-drive cells on long nets with slews of 0.8 to 1.4 ns
(``fanout21610/X``, a ``buf_1`` on 0.17 pF, took 1.05 ns). The estimates
had passed these nets at +0.07 ns after global routing, because
Liberty's slew limit is 2.5 ns at slow and the estimated wire capacitance
of the dense table was 20 to 35% below the extracted one there, though
equal on average over the block. The word clock gates miss for the same
reason, since their enables decode the same address.

The ECO's repair of the fanout limit split a reset net that carries
antenna diodes, which count as loads to the flow but not to sign-off, and
left a ``buf_1`` on 0.40 pF (2.5 ns of slew).

4 Fix
=====

Commit 02ca090 registers a one-hot word select in the table a cycle ahead
of each access, writes or reads the selected word a cycle later (AND-OR
read) and returns the word a cycle after that. The flow repairs to a slew
of 0.75 ns and estimates each corner with its own wire capacitance. The
ECO repairs only the limits of Liberty and the SDC. DRC and LVS pass on
the layout that the ECO routed again from its guides. The logic checks
(gate-level simulation, equivalence, crossings) were not run on this
layout.

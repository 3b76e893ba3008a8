.. ============================================================================
.. second_pass.rst : run r06, routed layout with the register port copy
.. ============================================================================

==========================================
r06 Second routed pass
==========================================

1 Run
=====

Commit 67c594e (the register port copies each request on ``clk`` before
the access, and the placement stage buffers every port) was taken from
synthesis through ``make final`` in about 30 minutes on 8 threads. Sign-off
then ran on the routed database with ``--only slack,electrical,clocks,
routing,antenna,placement,parasitics -j 12``. DRC, LVS and the logic
checks were not run on this layout.

2 Result
========

The tool's lines are below.

::

    PASS  placement, parasitics, routing, clocks
    FAIL  antenna      net12584 on Metal3 at vote_seq/g_col[1].z_q[6]$_DFF_PN0_/D
                       (ratio 365.88, at most 200.00)
    FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst
                       g_bank[0].sram/sram/B_REN 0.6788 ns (at most 0.5952)
    FAIL  slack        setup/func/slow_1p08V_125C: -1.3887 ns,
                       cfg_regs/req_addr[0]$_DFFE_PP_/Q to cfg_regs/port_rdata[2]$_DFFE_PP_/D;
                       71 of 15662 endpoints miss, by 31 ns in all
                       hold/func/slow_1p08V_125C: -0.056828 ns,
                       cfg_regs/req_wdata[27]$_DFFE_PP_/Q to layer_table/g_word[26].word_q[27]$_DFF_PN0_/D

The port buffers now pass, and the crossing no longer fails. The figures
before and after are given in the table below.

==============================  ==========  ==========
Figure                          r05         r06
==============================  ==========  ==========
Setup WNS, func, slow (ns)      -0.749      -1.389
Failing setup endpoints         16          71
Hold WNS (ns)                   +0.051      -0.057
Unbuffered ports                151         0
Antenna nets                    0           1
Slew pins over                  0           2
Clock skew (ns)                 0.577       0.813
Placed setup WNS, slow (ns)     +0.185      +0.105
==============================  ==========  ==========

3 Cause
=======

The copy removed the crossing, but the read it fed is still one ``clk``
cycle from ``cfg_regs`` at the west edge, through the 64-word read
multiplexer of the layer table spread over the band of bank columns 0
and 1, and back. The flow estimated +0.105 ns after placement and the
extracted wires cost about 1.5 ns more. The next change registers the
table's read data at the table, one cycle more for a register read, and
places the register decode beside the table. The hold miss and the slew
on bank 0's read enable come from repair before routing only, at the fast
corner for hold. The antenna net remained after the second repair round.
These are listed in signoff/pending.

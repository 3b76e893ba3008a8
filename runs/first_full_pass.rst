.. ============================================================================
.. first_full_pass.rst : run r05, routed layout and sign-off checks
.. ============================================================================

==========================================
r05 First full pass
==========================================

1 Run
=====

The RTL of commit aa3fd16 was taken through every stage of the flow
(``make final``, flow scripts of commit d1073c8): the clock tree, global
routing, detailed routing, extraction and the GDS stream. Sign-off ran on
the routed database and GDS in two groups at the same time, each with its
own output folder:

::

    signoff run signoff/caulk_zf.toml -j 8 --only placement,macros,grid,routing,
        antenna,corners,parasitics,slack,clocks,electrical,drc,lvs
    signoff run signoff/caulk_zf.toml -j 6 --only gatesim,size,equiv,rtl,
        structure,crossings,sdc,constrained,exceptions,power,ir,goals

The lock, design, bench, coverage and mutant checks run in CI on every
landing and passed at commit fd763c6 on the same RTL. The checks frozen,
rebuilt, levels and faults have no entry in the configuration. No run was
recorded with ``--record``.

2 Flow
======

The flow's own lines for each stage are below.

::

    4_cts     skew slow 0.31 ns after balancing (1.16 ns before), 702 hold buffers,
              setup +0.08, hold +0.08, SRAM input hold +0.183 slow, +0.089 fast
    5_1_grt   Total 1245279 433656 34.82% 0 / 0 / 0 (no overflow)
              after repair: WNS -0.01, TNS -0.01, hold +0.03
    5_2_route DRT 18,427 -> 3,076 -> 2,372 -> 15 -> 0; 8 antenna diodes, second route 0
    6_final   worst slack max -0.27 (one endpoint), worst slack min 0.02
              Design area 1365586 um^2 63% utilization.

The first global routing pass had 144 overflowing edges, which the
router's further passes cleared. They lay in the band of bank columns 0
and 1, where the placer put the layer table with its 64 word clock gates,
and along the clock trunk. The mouths of the macro rows and the centre
were clean.

3 Sign-off
==========

The tool's lines are below.

::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 151 ports meet logic with no buffer or pad between
    PASS  corners      12 of 12 items passed
    FAIL  slack        37 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.74858 ns (at least 0),
                 cfg_port/port_addr[1]$_DFFE_PP_/Q to cfg_regs/port_rdata[30]$_DFFE_PP_/D;
                 16 of 15570 endpoints miss, by 3.06 ns in all
            fail setup/shift/slow_1p08V_125C: -0.74859 ns, the same path
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2155 s
    PASS  size, structure, equiv, crossings, gatesim (24 of 24), power, exceptions,
          constrained, sdc, rtl, ir
    figures: setup_slack_ns=-0.74859 hold_slack_ns=0.051421 power_mw=50.385
             ir_drop_pct=0.114 die_area_um2=2.2632e+06 cell_area_um2=9.0542e+05
             wire_length_um=3.2213e+06

The goals check of the second group failed only because that group ran no
bench. The clock figures were a skew of 0.577 ns, a port skew of
0.289 ns and a clock slew of 128 ps.

4 Cause and fix
===============

The setup miss is the register port crossing. The held address from
``cfg_clk`` fed the register decode and the 64-word layer table read
straight into the ``clk`` register ``port_rdata``, under a bound of
7.3 ns. A weak gate on a long wire across the band (slew 1.34 ns) made it
-0.27 ns in the flow and -0.75 ns at sign-off. The ``clk`` side now copies
the request words in the cycle after the synchronized request and makes
the access from the copy (commit 67c594e), so only the copy registers lie
on the crossing. The port buffers were missing because the placement
stage never buffered the ports. It now runs ``buffer_ports``. Both changes
passed the bench, the mutants and placement (+0.105 ns setup, +0.040 ns
hold) in a clean CI run. They have not been routed or signed off yet.

=========================  ==========  ==============================
Figure                     r05         after the fix
=========================  ==========  ==============================
Setup WNS, slow, sign-off  -0.749 ns   not routed yet
Hold WNS, fast, sign-off   +0.051 ns   not routed yet
Unbuffered ports           151         0 by construction, not checked
Placed setup WNS, slow     +0.185 ns   +0.105 ns
=========================  ==========  ==============================

5 Not checked
=============

The DRC ran without the density rules. The IR drop is static, with ideal
supplies over every TopMetal1 pin shape, and so does not include the
chip's own grid. The SRAM timing rests on the kit's Liberty views, and the
fast corner uses the SRAM's -55 C view because the kit has no -40 C one.
The slice check after routing and the hand-off views were not run.

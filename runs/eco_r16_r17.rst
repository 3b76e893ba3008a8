.. ============================================================================
.. eco_r16_r17.rst : runs r16 and r17, the ECO of revision 1.1
.. ============================================================================

==========================================
r16 and r17 ECO of revision 1.1
==========================================

1 Runs
======

Both runs start from the routed 1.0 block of run r15 (commit ba0316f),
whose build equals r12's and r13's byte for byte. The patched RTL was
synthesized with the 1.0 settings to 44,480 cells by sign-off's count, 34
more than 1.0.

- r16: the ECO stages run one by one by hand while they were written,
  on 8 threads pinned to cores 0 to 7. Three faults of the stages were
  found here and mended (section 2). No sign-off run was made on r16.
- r17: ``make eco-final`` from an empty ECO folder at the scripts of
  commit 0972b24 with the Makefile stamps of 0dc394c, then ``make
  eco-views``, ``make eco-checks`` and ``signoff run
  signoff/caulk_zf_eco.toml --record -j 7`` (cores 8 to 14). The ECO took
  10 minutes: opening 1 s, patch 59 s, routing 420 s, extraction 11 s,
  repair 25 s, final 66 s and the GDS 6 s.

2 r16: faults of the stages
===========================

The cone trace stopped at the synthesis buffer between ``accept`` and
``res_data[48]``. The patch step then found no output to hook and left
the tie cell on the pin, which its log showed (``patch: 30 cells
removed``, without ``res_out/_344__1025``). The trace now follows buffers
forward from each new flip-flop to the ports (review row E6).

The repair stage judged the worst slack of the whole block. The flow's
constraints leave ``scan_en`` free, and on the patched block as on 1.0
(the 1.0 final log shows -0.55 ns) its paths read -0.52 ns::

    repair: worst setup -0.519 ns, worst hold 0.061 ns, 0 slew, capacitance or fanout violations
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: 0 repair cells added in e5
    repair: 173 wires removed

So the stage repaired nothing and routed 173 nets again for nothing. It
now judges the paths through and to new cells only (row E7), and scan
timing is left to sign-off's shift mode.

The router stopped in the first antenna round with ``[ERROR DRT-0297]
inst ANTENNA_37 not found in db``, because its diodes had been renamed
under the repair prefix between two passes of the router. The diodes are
now renamed once routing is done.

Two more faults were found on the way: repair on placement estimates
stopped with ``RSZ-3006`` when it could not buffer a reset net whose 1.0
loads were marked do-not-touch, and the new reset and scan enable pins
could push a 1.0 net past the fanout limit of 8. Repair now works on the
patch's nets and the 1.0 nets that gained a load, and the new pins take
the nearest net that is below the limit.

3 r17, the ECO
==============

The patch step's lines are below.

::

    patch: 4 registers and 82 cells created
    patch: 31 cells removed: cfg_regs/_1121_ ... res_out/_344__1025 trk_in/_1522_ trk_in/_1523_
    patch: clk arrivals 2.666 to 2.999 ns at slow, 1.137 to 1.273 ns at fast
    patch: 287 clk leaves with a free slot inside the arrival window
    patch: cfg_regs/min_count\[0\]$_DFFE_PN0P_ on clknet_leaf_20_clk_branch_column_0_out (4 sinks before), 9.3 um from its cone
    patch: res_out/accept$_DFFE_PN0P_ on clk_hoisted_2_out (1 sinks before), 45.3 um from its cone
    patch: cfg_regs/min_count\[0\]$_DFFE_PN0P_ stitched into chain 8 after cfg_regs/req_addr\[0\]$_DFFE_PP_, 9.3 um away
    patch: res_out/accept$_DFFE_PN0P_ stitched into chain 1 after vote_seq/hit_s\[6\]$_DFF_PN0_, 0.0 um away
    eco: 31 repair cells added in e2
    eco: 2 1.0 cells given their own master back
    patch: 225 nets touched, 76 wires removed

The three ``min_count`` flip-flops share one leaf of the column 0 branch,
which had 4 sinks, so it has 7. Chain 8 runs ``req_addr[0]``,
``min_count[2]``, ``min_count[1]``, ``min_count[0]``, ``req_addr[7]`` and
is 513 long; chain 1 takes ``accept`` behind ``vote_seq/hit_s[6]`` and is
511 long. Repair on placement estimates added 31 buffers on the new nets,
after which every path through a new cell met setup with 1.45 ns to
spare; the read of ``STATUS.busy`` had missed by 1.04 ns before it,
through minimum-size copies driving long wires. Routing added 7 antenna
diodes in one round. On extracted wires the paths through new cells met
setup by 1.458 ns and hold by 0.049 ns, with no slew, capacitance or
fanout violation, so the repair stage had nothing to do.

4 r17, sign-off
===============

The tool's lines are below.

::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/1.1/caulk_zf.lef
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 24 s
            note: constant outputs that are listed: 15
    PASS  bench        16 of 16 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  slack        39 of 39 items passed, 128 s
    PASS  frozen       7 of 7 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 449 s
    PASS  lvs          10 of 10 items passed, 455 s
    PASS  drc          3 of 3 items passed, 1821 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL caulk_zf_eco (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

The lines left out above all passed: placement, antenna, grid, crossings,
macros, coverage, parasitics, electrical, corners, exceptions,
constrained, sdc, routing, power, ir and rtl. The 1.1 views did not yet
exist in the checkout; they were committed from this run after it
(commit ab929b5). A first frozen check on the same layout, before the
exceptions were written, failed as expected with the 31 removed cells
under placement and the 4 added sinks under clock tree, and those are the
names that the exceptions list.

The own checks (``make eco-checks``) passed but one: the four-state
simulation read ``ID`` 0x435A0101 and the empty result with ``accept`` 1,
against the 1.0 values it expected. It now takes the revision
(``REVISION=1.1``), and passed on this layout and on 1.0's. The scan shift
simulation passed through all 16 chains (511 and 513 flip-flops in chains
1 and 8), the slice check found all 872 registers 0 um from their 1.0
sites, and the clock check passed with ``res_data[48]`` now the worst
``clk`` port for hold.

5 1.0 and 1.1
=============

The figures of 1.0 are sign-off's on r15's build, and those of 1.1 are
r17's, in the table below.

=======================================  ==============  ==============
Figure                                   1.0 (r15)       1.1 (r17)
=======================================  ==============  ==============
Setup slack, func, slow (ns)             +0.497          +0.497
Setup slack, shift, slow (ns)            +2.448          +2.443
Hold slack, func and shift, fast (ns)    +0.062          +0.061
Output setup slack, func, slow (ns)      +2.432          +2.388
Cells added                              n/a             118
Cells removed                            n/a             31
Cells resized, cells moved               n/a             0, 0
Nets rerouted                            n/a             341
DRC, LVS, antenna                        clean           clean
``clk`` skew, slow / fast (ns)           0.333 / 0.136   0.333 / 0.135
``clk`` latest insertion, slow (ns)      3.00            3.00
``clk`` port hold slack, fast (ns)       0.376           0.265
                                                         (``res_data[48]``)
Clock-pin slew, typical (ps)             135             135
Power, func workload, typical (mW)       49.25           49.28
Cell area (um2)                          935,098         936,327
Synthesized cells                        44,446          44,480
Run time                                 70 minutes      10 minutes ECO,
                                         (r12)           40 minutes
                                                         sign-off
=======================================  ==============  ==============

Nothing failed in r17 but the ``rebuilt`` item and the four-state
simulation's expectation, both mended after it.

.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

==========================================
Caulk-ZF design review
==========================================

1 Review of the plan
====================

The plan was read against the requirements alone, and each fault below was
shown by a concrete failing case. The plan was then changed as the fix
column says. The last column names the testbench run (``+test=NAME``) or
the layout run that covers the case. The state of each row is given in
section 3.

The findings of the first review are given in the table below.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
R1    A write-back forwarded a stale word         high      ``wb1`` and ``wb2`` hold every port A       ``reuse``, ``workload``
      matched by address alone. A slot freed                write of the last two cycles with a valid
      and reused could show a phantom peak                  bit, clears included, and forwarding
      from the previous track.                              takes the newest valid match
R2    Latency at 4 lanes came to 296 cycles.      high      Radix-4 dividers and one residual           ``lone``
                                                            multiplier per superlayer. Budgets for
                                                            both lane counts (190 and 254)
R3    An empty histogram divided 0 by 0 in the    medium    Fixed result with ``count`` 0 and no        ``malformed``
      centroid.                                             division started
R4    Resets corrupted the register port          high      Held words without reset, a request that    ``resets``
      crossing: cleared held words, a read                  has not been acknowledged is performed
      completed with cleared data, a repeated               once after the resets
      write.
R5    A refit quotient out of range wrapped       high      Guard bits on the quotients, out of range   ``range``
      with ``fit_ok`` high.                                 gives the centroid with ``fit_ok`` 0
R6    A registered ``res_ready`` made a result    medium    ``res_ready`` enables the output hold       ``backpressure``
      leave twice.                                          directly, and the track input has a
                                                            two-entry skid buffer
R7    The centre zone could not hold its logic    high      Centre widened to 680 um, zones sized from  placed run, density map
      at 80% local density.                                 module areas at 60% at most
R8    Per-zone reset synchronizers released       high      One synchronizer at the west entry and      ``resets``, gate-level runs
      zones on different cycles, so the                     registered distribution of equal depth      from random start states
      initial clear skipped words.
R9    At 4 lanes one write-back register set      medium    Each bank keeps its own ``rd_q``, ``wb1``,  slice check after routing
      had no site within 5 um of both banks.                ``wb2``, compare, mux and OR
====  ==========================================  ========  ==========================================  ==============================

2 Second review
===============

A second reading of the plan found the cases below.

====  ==========================================  ========  ==========================================  ==============================
No    Failing case                                Severity  Fix                                         Test or run
====  ==========================================  ========  ==========================================  ==============================
S1    ``cfg_rst_n`` cleared the clk-side          high      Each side's handshake flip-flops are reset  ``resets``
      handshake asynchronously just before a                by their own domain only. The internal
      layer-table write, so some bits of the                request falls through the synchronizer,
      word could take the new value.                        so a write completes or never starts
S2    ``rst_n`` alone withdrew ``cfg_ack``. A     high      ``cfg_ack`` is cleared only by              ``resets``
      request still held high was performed                 ``cfg_rst_n``. The internal request drops
      again, and its acknowledge answered the               once its acknowledge has crossed back, so
      next request with stale data.                         no acknowledged transfer restarts
S3    After a reset in mid-track, a held hit      medium    The 2D finder is reset with ``rst_n`` and   ``resets``
      beat was parsed as a header.                          the first beat after reset is a header
                                                            (integration rule)
S4    Reset distribution stages in scan chains    high      The test-mode bypass sits after the last    scan shift simulation
      reset their zones during shift.                       distribution stage of each zone, so the
                                                            reset pin drives every zone in test mode
====  ==========================================  ========  ==========================================  ==============================

3 State
=======

The state of each row is given in the table below.

====  ==============================================================================
No    State
====  ==============================================================================
R1    run planned
R2    run planned
R3    run planned
R4    run planned
R5    run planned
R6    run planned
R7    run planned
R8    run planned
R9    not built (the design has 8 lanes); the slice check runs after routing
S1    run planned
S2    run planned
S3    run planned
S4    run planned
====  ==============================================================================

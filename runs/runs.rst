.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

==========================================
Caulk-ZF runs
==========================================

Every run that decided something is listed below, with its record. Timing
is from the flow's own report after placement, with ideal clocks,
placement parasitics, 5% derates and the specification's uncertainties.
Setup is at the slow corner in mode ``func``, hold at the fast corner.
Area is standard cells and macros. No run has reached routing yet, so
overflow is the global placer's estimate and no DRC count exists.

=====  =======  ===========  ========  =========  ========  ================  =====  ==========  =====================
Run    Commit   Stage        WNS (ns)  TNS (ns)   Hold(ns)  Overflow          DRC    Area (um2)  Record
=====  =======  ===========  ========  =========  ========  ================  =====  ==========  =====================
r01    e4f4ec8  synthesis    n/a       n/a        n/a       n/a               n/a    1,237,953   first_synthesis.rst
r02    d14a8d4  synthesis    n/a       n/a        n/a       n/a               n/a    1,163,562   lane_count.rst
r03    d14a8d4  placement    -2.139    -133.03    +0.023    congestion 1.029  n/a    1,300,917   placement.rst
r04    aa3fd16  placement    +0.185    0.00       +0.040    congestion 1.044  n/a    1,296,933   placement.rst
=====  =======  ===========  ========  =========  ========  ================  =====  ==========  =====================

.. ============================================================================
.. interface.rst : Caulk-ZF ports, registers and their outcomes
.. ============================================================================

==========================================
Caulk-ZF interface specification
==========================================

1 Interface
===========

Caulk-ZF has a track stream from the 2D finder on the north edge, a result
stream to the trigger decision block on the south edge and a register port
on the west edge. The streams run on ``clk`` and the register port on
``cfg_clk``. This document gives everything that is seen at the ports and
in the registers. The arithmetic that turns tracks into results is given
in the specification (sections 4 and 5).

1.1 Revisions
-------------

This document gives three revisions of the block. Revision 1.0 is the
block as first released. Revision 1.1 adds a minimum superlayer count, set
per block, and an ``accept`` bit in the result word, so that the trigger
decision block can take one bit from each quadrant. Revision 1.1 is made
as a change to the routed 1.0 block, so its ports, pins and timing
interface are those of 1.0. Revision 1.2 adds a memory built-in self-test
of the eight histogram SRAMs, started and read over the register port
(section 8), and keeps the ports, pins and timing interface of 1.1. Where
the revisions differ, the text says so, and the differences are collected
in the table below.

==========================  ==================  ======================  =============================
Item                        Revision 1.0        Revision 1.1            Revision 1.2
==========================  ==================  ======================  =============================
``ID`` (0x000)              0x435A0100          0x435A0101              0x435A0102
``MIN_COUNT`` (0x006)       not decoded: reads  bits 2:0                as 1.1
                            zero, writes        ``min_count``, RW,
                            ignored             reset 0 by ``rst_n``
Result word bit 48          reserved, zero      ``accept``              as 1.1
Result word bits 63:49      reserved, zero      reserved, zero          reserved, zero
``MBIST_CONTROL`` (0x200)   not decoded         not decoded             bit 0 ``start``, write 1 to
                                                                        start a self-test, reads zero
``MBIST_STATUS`` (0x201)    not decoded         not decoded             ``busy``, ``done``, ``pass``,
                                                                        ``fail`` mask (8.3)
``MBIST_RESULT_b``          not decoded         not decoded             per bank b: first failing
(0x210 + 2b)                                                            read and fail count (8.3)
``MBIST_SYNDROME_b``        not decoded         not decoded             per bank b: failing bits (8.3)
(0x211 + 2b)
``trk_ready``               3.3                 3.3                     also low from a self-test's
                                                                        start to its end; within a
                                                                        track also high with
                                                                        ``enable`` 0 (8.4)
``rst_n`` minimum length    8 ``clk`` cycles    8 ``clk`` cycles        8 ``clk`` cycles and 1
(6.1)                                                                   ``cfg_clk`` cycle
==========================  ==================  ======================  =============================

A block of revision 1.2 with no self-test started behaves at every port
as revision 1.1 in every cycle, apart from the ``ID`` read and one case
at the register port. There the internal request is dropped one
``cfg_clk`` edge after ``cfg_ack`` rises (5.1), so a request that follows
the previous transfer closely can be acknowledged one ``cfg_clk`` cycle
later than in revision 1.1, and ``rst_n`` must also last one ``cfg_clk``
cycle (6.1). The acknowledge's latency varies by a cycle with the phase of
the two clocks in every revision.

The low-power implementation of revision 1.1 (specification section 13)
changes nothing that this document gives. Its ports, register map, ``ID``
(0x435A0101) and timing are those of revision 1.1, and every statement
made here for revision 1.1 holds for it.

2 Ports
=======

Every output of the streams and the register port is driven by a
flip-flop, and every input is captured in one. The one exception is
``res_ready``, which enables the hold of the ``res_valid`` and ``res_data``
flip-flops directly. The ports are listed in the table below.

==================  =====  =====  =========  ===================================
Port                Dir    Width  Clock      Function
==================  =====  =====  =========  ===================================
``clk``             in     1                 compute clock
``rst_n``           in     1                 compute reset, active low
``cfg_clk``         in     1                 configuration clock
``cfg_rst_n``       in     1                 configuration reset, active low
``trk_valid``       in     1      ``clk``    track beat valid
``trk_ready``       out    1      ``clk``    track beat accepted
``trk_last``        in     1      ``clk``    last beat of a track
``trk_data``        in     32     ``clk``    track beat (3.1, 3.2)
``res_valid``       out    1      ``clk``    result valid
``res_ready``       in     1      ``clk``    result accepted
``res_data``        out    64     ``clk``    result word (4.1)
``cfg_req``         in     1      cfg_clk    register request
``cfg_we``          in     1      cfg_clk    1 for a write
``cfg_addr``        in     12     cfg_clk    register address
``cfg_wdata``       in     32     cfg_clk    write data
``cfg_ack``         out    1      cfg_clk    acknowledge
``cfg_rdata``       out    32     cfg_clk    read data, valid with ``cfg_ack``
``test_mode``       in     1                 test mode
``scan_en``         in     1                 scan shift enable
``scan_in``         in     16                scan chain inputs
``scan_out``        out    16                scan chain outputs
==================  =====  =====  =========  ===================================

Both streams follow the usual valid/ready rule. A beat is transferred on a
rising edge of ``clk`` where valid and ready are both high. Once valid is
high, the sender holds the beat and valid until the transfer.


3 Track stream
==============

3.1 Header
----------

A track is one header beat followed by zero to eight hit beats, and
``trk_last`` marks its final beat. The header fields are given in the table
below.

=======  ============  =======================================================
Bits     Field         Format
=======  ============  =======================================================
7:0      ``id``        track ID, unsigned
19:8     ``phi0``      azimuth at the origin, unsigned, 2π/4096 rad
31:20    ``curv``      signed curvature; its unit is set by the layer table
=======  ============  =======================================================

3.2 Hit beat
------------

The hit fields are given in the table below. Bits 31 to 23 are ignored.

=======  ============  =======================================================
Bits     Field         Format
=======  ============  =======================================================
3:0      ``layer``     stereo layer, superlayer ``sl`` in bits 3:2
13:4     ``wire``      wire number in the layer, unsigned
22:14    ``drift``     drift distance, unsigned, 1/256 cm
=======  ============  =======================================================

A hit beat after the eighth hit beat of a track, and a third hit in one
superlayer, is dropped and counted once in ``DROP_COUNT``. Dropped hits take no further part.
The accepted hits of a track are numbered 0 to 7 in arrival order.

3.3 Flow control
----------------

``trk_ready`` is driven by a flip-flop and is high only when the initial
memory clear has finished, ``CONTROL.enable`` is 1 and the two-entry input
buffer has room. A header waits in the buffer until the next slot in turn
is free, so with four tracks in flight the stream stops once the buffer
holds the next header and one more beat, which can be within a track.
Hit beats wait only for room in the queue of eight hits ahead of the
transform. ``trk_valid`` may go low between any two beats of a track.
In revision 1.2 a self-test start that waits lets ``trk_ready`` rise with
``CONTROL.enable`` 0 within a track (8.4).

4 Result stream
===============

4.1 Result word
---------------

One result leaves for each track, in the order the headers arrived. The
fields are given in the table below.

=======  ============  =======================================================
Bits     Field         Format
=======  ============  =======================================================
7:0      ``id``        track ID of the header
23:8     ``z0``        signed, 1/64 cm
39:24    ``cot``       cot θ, signed Q2.13
42:40    ``count``     superlayer count of the peak cell, 0 to 4
46:43    ``mask``      superlayers with an accepted hit (specification 5.4)
47       ``fit_ok``    1 when ``z0`` and ``cot`` come from the refit
48       ``accept``    revision 1.1: 1 when ``count`` is at least
                       ``MIN_COUNT.min_count`` (4.3); revision 1.0: zero
63:49    reserved      zero
=======  ============  =======================================================

4.2 Flow control
----------------

``res_valid`` and ``res_data`` are flip-flops. ``res_ready`` enables their
hold directly, so a result stays on the port unchanged until it is taken
and leaves exactly once. While results are not taken, the block goes on
with the tracks it holds until every slot is in use, and then
``trk_ready`` falls. A new result can follow a taken one after one idle
cycle.

While the port stalls, one result waits on the port, and the slot that
it came from is free again and takes the next track. The four slots then
hold, in stream order, a fitted result in the refit, a centroid that
waits for the refit, a peak that waits for the centroid, and a track that
waits for the scan once its votes are written. The input buffer fills as
section 3.3 gives. Once results are taken again, the first held result
follows the taken one after one idle cycle. The spacing of the further
held results is free: each waits for its own refit, which takes from 2
cycles (an empty result) to 60 (a solved fit), and the later ones also
for their scan and centroid.

4.3 Accept bit (revision 1.1)
-----------------------------

``accept`` is 1 when the result's ``count`` is at least ``min_count``.
With ``min_count`` 0 every result has ``accept`` 1, the fixed result of an
empty histogram (``count`` 0) included. Values 5 to 7 are legal and give
``accept`` 0 for every result.

``accept`` is fixed on the ``clk`` edge on which ``res_valid`` rises, from
``min_count`` as it stands before that edge, and it holds with the rest of
the word while the result waits under back-pressure. A write of
``MIN_COUNT`` is seen at the ports with the window below, in which
``req`` is the rising edge of the write's ``cfg_req`` and ``ack`` the
rising edge of its ``cfg_ack``.

===============================================  =================================
The result's ``res_valid`` rises                 ``accept`` is taken from
===============================================  =================================
before ``req``                                   the old ``min_count``
after ``ack``                                    the new ``min_count``
at or after ``req`` and at or before ``ack``     either value
===============================================  =================================

5 Register port
===============

5.1 Handshake
-------------

The register port is a four-phase handshake on ``cfg_clk``. The requester
raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable,
and holds them stable while ``cfg_req`` is high. The block raises
``cfg_ack``, with ``cfg_rdata`` valid for a read. The requester then drops
``cfg_req`` and the block drops ``cfg_ack``. The requester may hold
``cfg_req`` high after ``cfg_ack`` for any time. Addresses count 32-bit
registers. ``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are both
low.

The front end registers the request and passes it to ``clk`` with its own
four-phase handshake through a two-stage synchronizer in each direction.
Address, write data and read data cross as held words that have no reset,
qualified by the synchronized handshake. The ``clk`` side copies the
request words in the cycle after the request is synchronized, makes the
access from the copy one cycle later and raises the internal acknowledge
two cycles after the access, once the layer table has taken its part.
The front end starts a new transfer only when the internal acknowledge is
low. It takes an internal acknowledge only while a second synchronizer on
``cfg_clk``, cleared asynchronously by ``rst_n``, shows the ``clk`` domain
out of reset. A transfer takes about 6 ``clk`` and 6 ``cfg_clk`` cycles.

In revisions 1.0 and 1.1 the internal request is dropped, ``cfg_ack`` is
raised and ``cfg_rdata`` is loaded on the ``cfg_clk`` edge on which the
internal acknowledge is taken. In revision 1.2 only ``cfg_ack`` takes the
second synchronizer's output, so that its asynchronous fall under
``rst_n`` is captured once (6.2). ``cfg_rdata`` loads while the
synchronized acknowledge is high and ``cfg_ack`` low, and the internal
request is dropped on the ``cfg_clk`` edge after ``cfg_ack`` rises. In
every revision the internal request is dropped before ``cfg_ack`` can
fall, so a reset of ``clk`` of at least the length of 6.1 after
``cfg_ack`` cannot start the transfer again.

5.2 Register map
----------------

The registers are given in the table below. An address that is not listed
reads as zero and ignores writes, and is acknowledged as usual.

=========  ====================  ====  ==========  =====================================
Address    Name                  Type  Reset       Function
=========  ====================  ====  ==========  =====================================
0x000      ``ID``                RO    0x435A0100  block identifier and version;
                                                   0x435A0101 in revision 1.1,
                                                   0x435A0102 in revision 1.2
0x001      ``CONTROL``           RW    0           bit 0 ``enable``, bit 1 ``clear``
0x002      ``STATUS``            RO    0           bit 0 ``init_done``, bit 1 ``busy``,
                                                   bits 7:4 ``slot_busy``
0x003      ``TRACK_COUNT``       RO    0           headers taken into a slot
0x004      ``RESULT_COUNT``      RO    0           results transferred
0x005      ``DROP_COUNT``        RO    0           hits dropped
0x006      ``MIN_COUNT``         RW    0           revision 1.1: bits 2:0 ``min_count``;
                                                   revision 1.0: reads zero
0x100+4L   ``LAYER_L_W0``        RW    0           bits 15:0 ``S0``, 31:16 ``KS``
0x101+4L   ``LAYER_L_W1``        RW    0           bits 15:0 ``W0``, 31:16 ``WP``
0x102+4L   ``LAYER_L_W2``        RW    0           bits 15:0 ``KP``, 31:16 ``KZ``
0x103+4L   ``LAYER_L_W3``        RW    0           bits 15:0 ``KD``, 31:16 read zero
0x200      ``MBIST_CONTROL``     WO    0           revision 1.2: bit 0 ``start`` (8.3)
0x201      ``MBIST_STATUS``      RO    0           revision 1.2: self-test status (8.3)
0x210+2b   ``MBIST_RESULT``      RO    0           revision 1.2: bank b result (8.3)
0x211+2b   ``MBIST_SYNDROME``    RO    0           revision 1.2: bank b failing bits
=========  ====================  ====  ==========  =====================================

``enable`` lets ``trk_ready`` rise. While ``clear`` is 1 the three counters
are held at zero. The counters are 32 bits and wrap. ``init_done`` is 1
once the initial memory clear has finished. ``busy`` is 1 while any slot
is in use or a beat waits in the input buffer. A slot is in use from the
edge on which its header is taken until one edge after its result has
entered the result port's registers (4.2), so ``busy`` falls only once
every track whose header has been transferred has left its slot. A
result that waits on the port under back-pressure holds no slot and does
not keep ``busy`` at 1. ``slot_busy`` has a bit for each slot that is not
free. ``min_count`` sets the ``accept`` bit of the results (4.3). It has
its own address, so that the ``CONTROL`` writes that
pause the stream or clear the counters leave it unchanged. Unused bits of
the listed registers read as zero. A read returns the register as it stands on the ``clk`` edge on
which the request is performed.

5.3 Layer table writes
----------------------

The layer table should be written while ``STATUS.busy`` is 0. To get
there, the sender stops at a track boundary, or ``CONTROL.enable`` is
cleared between tracks, and ``busy`` falls once the tracks in flight have
left. A pause within a track keeps ``busy`` at 1 for as long as it lasts.
A write takes effect on the ``clk`` edge on which it is performed. A hit
whose transform ends before that edge uses the old constants, and a hit
whose transform starts after it uses the new ones. A hit whose transform
spans the edge may use old and new constants in any mix. The track still
gives exactly one result with its own ID, and later tracks are not
affected.

6 Resets
========

6.1 Minimum lengths
-------------------

The minimum reset lengths are given in the table below. Each length covers
the asynchronous clear of every register of its domain and the
synchronizer of the other side's handshake. ``cfg_rst_n`` clears the
internal request, and the ``clk`` side must see it low on its two-stage
synchronizer, so its length is given in both clocks. In revision 1.2
``rst_n`` must outlast the ``cfg_clk`` edge that drops the internal
request after ``cfg_ack`` rises (5.1), so that the ``clk`` side leaves
reset with the request low, and its length is given in both clocks there.
Each length holds at any ratio of the two clocks.

=============  ==========================  ====================================
Reset          Minimum length              Clears
=============  ==========================  ====================================
``rst_n``      8 ``clk`` cycles, and in    every ``clk`` register, including
               revision 1.2 also 1         the layer table, the control and
               ``cfg_clk`` cycle           status registers and the clk side
                                           of the register port handshake
``cfg_rst_n``  8 ``cfg_clk`` cycles and    the register port front end and
               3 ``clk`` cycles            ``cfg_ack``
=============  ==========================  ====================================

6.2 Reset of one domain alone
-----------------------------

``rst_n`` alone (``cfg_rst_n`` high):

* ``trk_ready`` and ``res_valid`` fall at once. A result that has not been
  taken is lost. Every slot is freed.
* The 2D finder must be reset with ``rst_n``. The first beat offered after
  the reset is taken as a header. A beat of a track that was cut by the
  reset must not be offered again.
* After release the memories are cleared. ``STATUS.init_done`` is set on
  the 266th rising edge of ``clk`` after ``rst_n`` rises, and ``trk_ready``
  can rise on the 267th, one edge later where ``rst_n`` rises within the
  setup window of the reset synchronizer. ``trk_ready`` stays low until the
  clear has finished and ``CONTROL.enable`` has been set again. The layer
  table and ``CONTROL`` are zero after the reset and must be loaded again. In revision 1.1 ``MIN_COUNT`` is zero after the reset
  too.
* A register request that has not been acknowledged is held and performed
  after the ``clk`` domain has left reset. This holds also for a request
  that the ``clk`` side had performed just before the reset, whose
  acknowledge had not yet crossed back. No acknowledge rises while
  ``rst_n`` is asserted. An acknowledge that was already
  given stays high until ``cfg_req`` falls. ``cfg_ack`` is never withdrawn
  by ``rst_n``. Revisions 1.0 and 1.1 keep these rules except where
  ``rst_n`` falls within a short window before the ``cfg_clk`` edge that
  takes the internal acknowledge (integration notes, section 6).
* In revision 1.2 a self-test that waits or runs ends (8.5).

``cfg_rst_n`` alone (``rst_n`` high):

* ``cfg_ack`` falls at once and the front end returns to idle. A transfer
  cut by the reset is never acknowledged.
* A write that had already crossed to ``clk`` is either performed
  completely or not at all. The ``clk`` side of the handshake is not reset
  and finishes its own cycle.
* A request that is still high after the reset ends is performed once.
  Registers have no side effects, so a repeated write is harmless. The
  one exception is ``MBIST_CONTROL.start`` in revision 1.2 (8.5).
* Tracks and results are not affected. In revision 1.1 ``MIN_COUNT``
  keeps its value.

7 Requests that meet
====================

The outcome of requests that meet on one resource is given in the table
below.

============================================  ==========================================
Requests                                      Outcome
============================================  ==========================================
Layer table write against a track in flight   as 5.3: hits before the write use old
                                              constants, hits after it new ones, a hit
                                              spanning it any mix; one result, own ID
Counter read while the counter counts         the value on the ``clk`` edge on which
                                              the read is performed; an event on that
                                              edge shows in the next read
``CONTROL.clear`` while events occur          events are not counted while ``clear``
                                              is 1
``CONTROL.enable`` cleared within a track     the stream stops between two beats and
                                              resumes with the next beat when
                                              ``enable`` is set again; beats already
                                              in the buffer are processed; revision
                                              1.2: a self-test start takes the rest
                                              of the track first (8.4)
Reset against a register transfer             as 6.2
``rst_n`` within a track                      the track is lost and gives no result;
                                              the next beat offered must be a header
``rst_n`` while a result waits                the result is lost
Back-pressure on the result stream            as 4.2; no result is lost or repeated
Gaps in the track stream                      no effect on results or their order
Two register requests                         served one at a time, in request order
``MIN_COUNT`` write against a result that     revision 1.1: the result keeps the
waits under back-pressure                     ``accept`` fixed when its ``res_valid``
                                              rose (4.3)
``MIN_COUNT`` write against results loaded    revision 1.1: the window of 4.3; a
around it                                     result whose ``res_valid`` rises between
                                              the write's ``cfg_req`` and ``cfg_ack``
                                              may use either value
``CONTROL`` write (pause or counter clear)    revision 1.1: ``MIN_COUNT`` and
against ``MIN_COUNT``                         ``accept`` unchanged
``rst_n`` against ``MIN_COUNT``               revision 1.1: cleared to 0 with every
                                              other ``clk`` register
``cfg_rst_n`` against ``MIN_COUNT``           revision 1.1: unchanged
Self-test start against a track in flight     revision 1.2: the track is taken whole
                                              and gives its result; the test begins
                                              when the block is idle (8.4)
Self-test start during the initial clear      revision 1.2: the test begins after the
                                              clear (8.4)
Self-test start while a test waits or runs    revision 1.2: ignored
Register access during a self-test            revision 1.2: served as usual; result
                                              registers as 8.3
``rst_n`` or ``cfg_rst_n`` against a          revision 1.2: as 8.5
self-test
============================================  ==========================================

8 Memory self-test (revision 1.2)
=================================

8.1 Function
------------

Revision 1.2 tests the eight histogram SRAMs in place. A start over the
register port closes the track input at a track boundary, waits until the
block is idle and then runs March C- on all eight banks at once, on
``clk``, through each macro's own BIST port. The test runs twice, first
with the checkerboard background and then with the solid background, and
ends with every word of every bank zero. Each bank keeps its own result,
which is read over the register port. The algorithm and its coverage are
given in the specification (section 14).

The normal sequence is given below.

1. Write ``MBIST_CONTROL`` with bit 0 set.
2. Read ``MBIST_STATUS`` until ``done`` is 1. The test takes 5,127
   ``clk`` cycles (37.4 us at 137 MHz) once the block is idle (8.4).
3. ``pass`` 1 means that every bank passed. Otherwise read
   ``MBIST_RESULT_b`` and ``MBIST_SYNDROME_b`` of each bank b whose bit
   is set in ``fail``.
4. Set ``CONTROL.enable`` again if it was cleared. The track input reopens
   by itself at the end of the test. A start made while ``enable`` is 0
   within a track takes the rest of that track first (8.4), so the
   sequence ends without ``enable`` being set.

8.2 Operations
--------------

Each bank runs the six March C- elements given in the table below. D is
the data background of the address and ~D its complement. A read compares
the word with the expected one.

=======  =========  ==========================  ============
Element  Addresses  Operations at each address  Cycles
=======  =========  ==========================  ============
0        0 to 255   write D                     256
1        0 to 255   read D, write ~D            512
2        0 to 255   read ~D, write D            512
3        255 to 0   read D, write ~D            512
4        255 to 0   read ~D, write D            512
5        0 to 255   read D                      256
=======  =========  ==========================  ============

The first pass uses the checkerboard background (background 0): D is
0x5555 at even addresses and 0xAAAA at odd ones. The second pass uses the
solid background (background 1): D is 0x0000. One operation is made in
every cycle, 2,560 per pass and 5,120 in all, in the order of the table.
Writes use port A and reads port B. No cycle has both a read and a write.

8.3 Registers
-------------

The self-test registers are given in the table below. They are cleared
by ``rst_n`` and not by ``cfg_rst_n``. Fields not listed read as zero.

===========  =====================  ======  ================================================
Address      Register               Bits    Field
===========  =====================  ======  ================================================
0x200        ``MBIST_CONTROL``      0       ``start``: a write with this bit set starts a
                                            test (8.4); reads zero
0x201        ``MBIST_STATUS``       0       ``busy``: a test waits or runs
                                    1       ``done``: the last test has ended
                                    2       ``pass``: ``done`` and every bank passed
                                    15:8    ``fail``: bit b set when bank b failed; valid
                                            with ``done``, zero while ``busy``
0x210 + 2b   ``MBIST_RESULT_b``     0       ``fail``: bank b had a failing read
                                    11:4    ``address`` of the first failing read
                                    12      ``background`` of the first failing read
                                    15:13   ``element`` of the first failing read (1 to 5)
                                    27:16   ``count``: failing reads, 0 to 2,560
0x211 + 2b   ``MBIST_SYNDROME_b``   15:0    ``syndrome``: every bit that differed from the
                                            expected word in any failing read
===========  =====================  ======  ================================================

A read is failing when the word read differs from the expected one in any
bit. ``address``, ``background`` and ``element`` stay zero until the
first failing read. The bank registers are cleared on edge B+2 of a test
(8.4), before its first read, and then follow the test, so a read during
a test returns a value that they held between the request and its
acknowledge. After the test they hold until the next test or ``rst_n``.
Once a start has been taken after ``rst_n``, a read of ``MBIST_RESULT_b``
or ``MBIST_SYNDROME_b`` is acknowledged one ``clk`` cycle later than the
read of another register, because the word comes from the bank's slices
through registered stages. Before that the bank registers are zero, and
such a read returns zero with the timing of any other read, as in
revision 1.1. Reads and writes of every other register are served as
usual during a test.

8.4 Start, wait and end
-----------------------

Edges of ``clk`` are counted from the edge W on which the start write is
performed, the edge on which a written register would take its value.

* A start while a test waits or runs is ignored.
* Otherwise the start is taken. On edge W+1 ``MBIST_STATUS`` becomes
  ``busy`` 1, ``done`` 0, ``pass`` 0 and ``fail`` 0, and the track input
  closes at the next track boundary. The stream is at a boundary when
  every header transferred has been followed by its last beat. From edge
  W+2 on, ``trk_ready`` is low after every edge at which the stream is at
  a boundary, the beat transferred on that edge counted. Within a track it
  follows 3.3 with ``CONTROL.enable`` taken as 1, so a track whose header
  has been transferred is taken whole even when ``enable`` is 0, and
  ``trk_ready`` falls on the edge that transfers its last beat.
* The test begins on the first edge B, at W+3 or later, with ``trk_ready``
  low, the input buffer empty, the initial memory clear ended, every slot
  free and ``res_valid`` low in the cycle before it. Tracks in flight
  finish and leave as usual, and a result that waits must be taken first.
* Operation k of the 5,120 (8.2) is made by every macro on edge B+4+k.
  The last is made on edge B+5,123.
* On edge B+5,127 the test ends: ``busy`` becomes 0, ``done`` 1 and
  ``pass`` and ``fail`` give the result, and the track input reopens.
  ``trk_ready`` rises on edge B+5,128 at the earliest, under the rules
  of 3.3.
* Every word of every bank is zero after the test, as after the initial
  clear.

A block that is idle at the start, with ``CONTROL.enable`` 1 and
``trk_valid`` low, gives B = W+3, and ``trk_ready`` is then low for
exactly 5,129 ``clk`` cycles, from edge W+2 to edge W+5,131.

8.5 Resets and the self-test
----------------------------

The effect of each reset on the self-test is given in the table below.

================================  ===========================================================
Event                             Outcome
================================  ===========================================================
``rst_n`` while a test runs       the test ends; the macros' test operations stop at once,
                                  the test mode of the macros ends on the second ``clk`` edge
                                  after ``rst_n`` falls, the self-test registers read as after
                                  reset, and the initial clear after the release writes every
                                  word; ``rst_n`` must last its minimum of 6.1 with ``clk``
                                  running
``rst_n`` while a test waits      the start is lost
``cfg_rst_n`` alone during a      no effect on the test; its result can be read afterwards
test
A start write cut by              the request is performed again once both resets have ended
``cfg_rst_n`` before its          (6.2): the repeated start is ignored while the first test
acknowledge, with ``cfg_req``     waits or runs; otherwise a second test runs, closing the
still high after the reset        track input again, and its result stands
``test_mode`` 1                   the macros' test mode is held off; no test operation
                                  reaches a macro; ``test_mode`` must be 0 while a test
                                  waits or runs, otherwise the result is free
================================  ===========================================================

``MBIST_CONTROL.start`` is the one register bit with a side effect, so
the repeat of a cut request that 6.2 describes is not harmless for it.

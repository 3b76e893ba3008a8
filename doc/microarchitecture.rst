.. ============================================================================
.. microarchitecture.rst : Caulk-ZF units and internal interfaces
.. ============================================================================

==========================================
Caulk-ZF microarchitecture
==========================================

1 Units
=======

The block is built from the units below. Every unit runs on ``clk``
except ``czf_cfg_port``. Each unit is one module in one file under rtl/.

======================  ======================================================
Module                  Function
======================  ======================================================
``caulk_zf``            top, ``LANES`` = 8, reset distribution, wiring
``czf_trk_in``          skid buffer, parser, slot allocation, raw hit queue
``czf_slot_ctx``        slot states, headers, s, zL, zR and sl of 8 hits x 4
``czf_layer_table``     16 x 4 words of layer constants
``czf_hit_xform``       s, zL, zR of one hit every 8 cycles or better
``czf_vote_seq``        candidate order, registered broadcast per column
``czf_vote_lane``       z0, bin and address of one bank's votes (V1 to V3)
``czf_bank_ctrl``       port select, ``rd_q``, write-back, ``wb1``, ``wb2``
``czf_sram_2p256x16``   wrapper of one ``RM_IHPSG13_2P_256x16_c2_bm_bist``
``czf_peak_search``     initial clear, row scan, count tree, best, 3 x 3
``czf_centroid``        count-weighted 3 x 3 centroid
``czf_refit``           nearest candidates, sums, least-squares solution
``czf_divider``         sequential numerator and rounded quotient
``czf_res_out``         result register and stream
``czf_cfg_regs``        decode, control, status, counters, table access
``czf_cfg_port``        four-phase front end on ``cfg_clk``
``czf_clock_gate``      wrapper of ``sg13g2_slgcp_1``, test pin on scan_en
``czf_sync``            two-stage synchronizer
``czf_reset_sync``      reset synchronizer
======================  ======================================================

2 Internal interfaces
=====================

Signals below are named as ports of the producing unit. A pulse is high
for one ``clk`` cycle. A ``valid``/``ready`` pair follows the stream rule.
Slots are taken in turn, so every stage keeps its own slot pointer and
serves slots in order 0, 1, 2, 3, 0.

2.1 Track input to slot context and transform
---------------------------------------------

The parser allocates slot ``alloc_slot`` when it accepts a header, and
only when ``slot_busy[alloc_slot]`` is 0. It then advances its pointer.

================  =====  =============================================
Signal            Width  Meaning
================  =====  =============================================
``hdr_we``        1      pulse, header accepted, slot allocated
``hdr_slot``      2      slot of the header
``hdr_id``        8      track ID
``hdr_phi0``      12     phi0
``hdr_curv``      12     curvature, signed
``end_we``        1      pulse, last beat of the track parsed
``end_slot``      2      its slot
``end_hits``      4      accepted hits of the track, 0 to 8
``raw_valid``     1      raw hit queue not empty
``raw_ready``     1      from the transform, hit taken
``raw_slot``      2      slot of the hit
``raw_index``     3      accepted hit number in its track
``raw_layer``     4      layer
``raw_wire``      10     wire
``raw_drift``     9      drift
``drop_pulse``    1      pulse, one hit dropped
================  =====  =============================================

The raw hit queue holds at least 8 hits. ``end_we`` may come before the
track's last hit leaves the queue.

2.2 Transform to slot context
-----------------------------

The transform reads ``phi0`` and ``curv`` of ``raw_slot`` from the slot
context and the constants of ``raw_layer`` from the layer table, and
writes one result per hit in arrival order.

================  =====  =============================================
Signal            Width  Meaning
================  =====  =============================================
``xf_we``         1      pulse, hit transformed
``xf_slot``       2      slot
``xf_index``      3      hit number
``xf_s``          16     s
``xf_zl``         16     zL
``xf_zr``         16     zR
``xf_sl``         2      superlayer
================  =====  =============================================

2.3 Slot context outputs
------------------------

================  =====  =============================================
Signal            Width  Meaning
================  =====  =============================================
``slot_busy``     4      slot allocated and not yet freed
``xf_count``      4x4    hits transformed, per slot
``slot_done``     4      end seen and every accepted hit transformed
``vs_s`` etc.     16     hit ``vs_index`` of slot ``vs_slot``, read
                         combinationally: ``vs_s``, ``vs_zl``, ``vs_zr``,
                         ``vs_sl``
``rf_*``          8x     every hit of slot ``rf_slot``: ``rf_s``,
                         ``rf_zl``, ``rf_zr`` (8 x 16), ``rf_sl`` (8 x 2),
                         ``rf_valid`` (8), ``rf_id`` (8)
================  =====  =============================================

``slot_busy`` clears on ``free_we`` (2.6) and sets on ``hdr_we``.

2.4 Votes and scan
------------------

``czf_vote_seq`` serves slot ``vote_slot``. It broadcasts every candidate
of each transformed hit (zL, then zR) to all lanes, one column step per
cycle, and pauses while a scan owns the banks. Once ``slot_done`` is set
and every hit is voted, it waits for the write-back pipeline to drain and
gives ``voted_we``. ``czf_peak_search`` then scans that slot, clears it
and offers the peak to the centroid.

================  =====  =============================================
Signal            Width  Meaning
================  =====  =============================================
``scan_req``      1      from the peak search, banks wanted for a clear
                         or a scan
``scan_grant``    1      from the vote sequencer, no vote left in flight
``voted_we``      1      pulse, every vote of ``voted_slot`` written
``voted_slot``    2      its slot
``init_done``     1      initial clear of all memories finished
``pk_valid``      1      peak of ``pk_slot`` ready
``pk_ready``      1      from the centroid
``pk_slot``       2      slot
``pk_count``      3      peak count, 0 for an empty histogram
``pk_col``        5      peak column
``pk_bin``        6      peak bin
``pk_nbr``        27     nine counts of 3 bits, index 3 (db + 1) + (dc + 1)
================  =====  =============================================

The peak search drops ``scan_req`` four rows before the end of a scan, so
the first vote after it reaches port B right after the last scan read.

2.5 Centroid to refit
---------------------

================  =====  =============================================
Signal            Width  Meaning
================  =====  =============================================
``ct_valid``      1      centroid ready
``ct_ready``      1      from the refit
``ct_slot``       2      slot
``ct_count``      3      peak count
``ct_z0``         16     z0_c, zero when the count is 0
``ct_cot``        16     cot_c, zero when the count is 0
================  =====  =============================================

2.6 Refit to output
-------------------

================  =====  =============================================
Signal            Width  Meaning
================  =====  =============================================
``rs_valid``      1      result word ready
``rs_ready``      1      from the output register
``rs_word``       64     result word (interface 4.1)
``free_we``       1      pulse, result taken, slot ``free_slot`` free
``free_slot``     2      slot
``res_pulse``     1      from the output, one result transferred
================  =====  =============================================

2.7 Register access
-------------------

``czf_cfg_port`` passes each request to ``czf_cfg_regs`` as ``port_req``
with the held words ``port_we``, ``port_addr`` and ``port_wdata``, and
takes ``port_ack`` and the held word ``port_rdata`` back. The access is
made one cycle after the request words are copied on ``clk``. On that
edge the layer table registers a one-hot word select, and one cycle later
it writes the selected word or registers the AND-OR of the selected word
as its read word. ``czf_cfg_regs`` raises ``port_ack`` and takes the read
word one cycle after that. The table spreads over a large part of the
band, so the decode, the word select and the way back each get a cycle of
their own. The table below
lists the signals between ``czf_cfg_regs`` and the other units.

================  =====  =============================================
Signal            Width  Meaning
================  =====  =============================================
``lt_we``         1      pulse, layer table write
``lt_re``         1      pulse, layer table read
``lt_addr``       6      4 x layer + word
``lt_wdata``      32     write data
``lt_rdata``      32     read word, registered in the table at the
                         end of the cycle after ``lt_re``
``ctl_enable``    1      ``CONTROL.enable``
================  =====  =============================================

2.8 Added signals
-----------------

The units use the further signals below.

================  =====  =============================================
Signal            Width  Meaning
================  =====  =============================================
``ctx_phi0``      12     header of ``raw_slot``, slot context to
                         transform
``ctx_curv``      12     as above
``lc_*``          7x16   constants of the hit in the transform, layer
                         table to transform, held until the next hit
``busy``          1      from the parser, ``STATUS.busy``
================  =====  =============================================

3 Fit unit
==========

The refit walks the eight hits of the slot one per cycle through one
pipelined 16 x 16 multiplier, which forms ``s * cot_c`` and both residuals,
and keeps the nearest candidate of each superlayer with strict comparisons.
The same multiplier then forms ``s * s`` and ``s * z`` of the kept
candidates for the sums. Two ``czf_divider`` instances each build a
numerator with radix-4 Booth steps on one adder and then divide it by D in
place, radix-2 and non-restoring, for 18 quotient bits. The hit index and the
selected hit's fields are registered before the multiplier, so the slot
context read has a cycle of its own. A solved fit takes 60 cycles from the
centroid, and an empty result 2.

Nerite-HTF interface
====================

This page lists every port and register of ``nerite_htf`` and of the
hardened tile ``htf_tile``, with what you see at each of them. Cycles,
frames and formats are defined in the specification.

Top-level ports
---------------

Every input goes straight into a register and every output comes straight
from one, except ``ro_ready`` (see Readout stream).

==================  =====  ========  =========  ============================
Port                Dir    Width     Clock      Function
==================  =====  ========  =========  ============================
``trg_clk``         in     1                    trigger clock, 120 MHz
``cfg_clk``         in     1                    configuration clock, 40 MHz
``trg_rst_n``       in     1         async      trigger domain reset
``cfg_rst_n``       in     1         async      configuration domain reset
``seg_valid``       in     1         trg_clk    beat present
``seg_first``       in     1         trg_clk    beat 0 of a frame
``seg_layer``       in     3         trg_clk    superlayer tag
``seg_hits``        in     128       trg_clk    hit map, bit *i* = phi column *i*
``trk_valid``       out    1         trg_clk    track beat present
``trk_first``       out    1         trg_clk    beat 0 of a frame's four
``trk_data``        out    64        trg_clk    two track words
``l1a_valid``       in     1         trg_clk    Level-1 accept
``ro_valid``        out    1         trg_clk    readout word present
``ro_ready``        in     1         trg_clk    readout word taken
``ro_last``         out    1         trg_clk    last word of an event
``ro_data``         out    64        trg_clk    readout word
``reg_req``         in     1         cfg_clk    register request
``reg_we``          in     1         cfg_clk    write when high
``reg_addr``        in     8         cfg_clk    register address
``reg_wdata``       in     32        cfg_clk    write data
``reg_ack``         out    1         cfg_clk    register acknowledge
``reg_rdata``       out    32        cfg_clk    read data, valid with ack
``scan_en``         in     1         both       scan shift enable
``scan_mode``       in     1         static     test mode, bypasses resets
``scan_in``         in     37        both       chain inputs
``scan_out``        out    37        both       chain outputs
==================  =====  ========  =========  ============================

Scan chains 0 to 31 are the tiles' (tile *t*, chain *k* on bit 8\ *t* + *k*).
Chains 32 to 35 are the top's ``trg_clk`` chains and chain 36 its ``cfg_clk``
chain. The top's own ``trg_clk`` domain has about 3,850 flops, so four chains
keep each under 1,000. Before scan insertion the RTL ties the top's own ``scan_out`` bits low.

Segment input
^^^^^^^^^^^^^

The input has no back-pressure. A beat is any cycle with ``seg_valid`` high,
and the specification's slot rules decide whether it is received. While the
trigger domain counts as in reset, beats are dropped without being counted.

Track output
^^^^^^^^^^^^

Each frame gives four consecutive beats with ``trk_valid`` high, the first
with ``trk_first``, in cycles *E* + 17 to *E* + 20. There is no ready, and
beats of different frames never overlap because frame ends are five cycles
apart.

Level-1 accept
^^^^^^^^^^^^^^

An accept is taken in the cycle in which ``l1a_valid`` is high. Holding it
high for several cycles gives one accept a cycle. An accept is dropped when
the queue holds four accepts already (counted in ``DROPPED`` and in the next
event's first header, bits 12:5) or when the trigger domain counts as in
reset (not counted).

Readout stream
^^^^^^^^^^^^^^

``ro_valid``, ``ro_last`` and ``ro_data`` change only after a transfer
(``ro_valid`` and ``ro_ready`` high in one cycle) or while ``ro_valid`` is
low. ``ro_ready`` may change in any cycle and has a budget of 3.9 ns inside
the block.

Register port
^^^^^^^^^^^^^

A transfer is four-phase. You raise ``reg_req`` with ``reg_we``, ``reg_addr``
and ``reg_wdata`` stable, and hold them until ``reg_ack`` rises. The block
samples ``reg_req`` in a register, performs the access, and raises
``reg_ack`` two ``cfg_clk`` cycles after ``reg_req`` rose, with ``reg_rdata``
valid for a read (zero for a write). You then lower ``reg_req``, and
``reg_ack`` falls two cycles later. Each request performs exactly one access.
``reg_ack`` stays low while ``cfg_rst_n`` is asserted or its synchronizer has
not released, and a request that is high when the reset releases is then
served. This holds even for a request that was acknowledged before the
reset, which is then served a second time.

Registers
---------

Addresses are word addresses. Unlisted addresses read as zero and ignore
writes. Writes to read-only registers are ignored.

=======  =============  ======  ==========================================
Address  Name           Access  Contents
=======  =============  ======  ==========================================
0x00     ``ID``         RO      ``0x485446`` in bits 31:8, ``ROWS`` in 7:0
0x01     ``CONFIG``     RW      threshold in bits 2:0, reset 4
0x02     ``WINDOW``     RW      ``ro_offset`` in bits 7:0 (reset 16),
                                ``ro_length`` in bits 11:8 (reset 4)
0x03     ``SCRATCH``    RW      32 bits, reset 0, no effect
0x04     ``FRAMES``     RO      frames opened, bits 15:0
0x05     ``ERRORS``     RO      error beats, bits 15:0
0x06     ``ACCEPTS``    RO      accepts taken, bits 15:0
0x07     ``DROPPED``    RO      accepts dropped on a full queue, bits 15:0
0x08     ``LOST``       RO      frames sent as lost, bits 15:0
=======  =============  ======  ==========================================

Unused bits of a register read as zero. The status registers show the last
status copy, which is renewed continuously and is at most nine ``cfg_clk``
cycles (225 ns) old. After ``trg_rst_n`` they show the counts from before
the reset until at most 19 ``trg_clk`` plus four ``cfg_clk`` cycles
(258 ns) after the pin rises.

Requests that meet
------------------

=================================================  =========================
Case                                               Outcome
=================================================  =========================
register write while a configuration copy is       The copy carries the old
under way                                          value. The next copy, which
                                                   starts as soon as this one
                                                   completes, carries the new
                                                   one.
register write in the cycle in which the hold      The hold register takes
register loads                                     the value from before the
                                                   write.
new setting and a frame start in the same cycle    A frame uses the setting
                                                   of the copy that had
                                                   landed in its slot cycle 0.
``cfg_rst_n`` during a copy, at any phase          The hold register stops
                                                   loading a cycle before the
                                                   registers take their
                                                   defaults and keeps its
                                                   value, so the trigger side
                                                   receives one whole
                                                   configuration, old or new.
``trg_rst_n`` during a copy, at any phase          The trigger side restarts
                                                   after the ``cfg_clk`` side
                                                   has settled (minimum
                                                   length 125 ns) and takes a
                                                   whole configuration.
``trg_rst_n`` during a status copy                 The status hold register
                                                   stops loading a cycle
                                                   before the counters clear:
                                                   a read returns old counts
                                                   or zeros, never a mix.
read of a status register during a status copy     The read returns the old
                                                   or the new copy, never a
                                                   mix.
read and write to one SRAM bank in one cycle       The write goes ahead and
                                                   the read waits one cycle.
                                                   Writes never wait.
accept with the queue full                         Dropped, counted in
                                                   ``DROPPED`` and in bits
                                                   12:5 of the first header
                                                   of the next event queued.
accept for a frame that is lost                    Taken. The event sends the
                                                   lost frame's header with
                                                   bit 19 set.
accept during ``trg_rst_n`` or before the first    Dropped, not counted.
copy after it
back-pressure during an event                      The next frame's copy
                                                   waits. Writers, the track
                                                   bus and the input do not.
beat and ``trg_rst_n`` release in one cycle        The beat is dropped.
two accepts in consecutive cycles                  Both are queued, in order.
=================================================  =========================

Tile ports
----------

``htf_tile`` is clocked by ``trg_clk`` alone. Every input goes into a
register at the tile's edge and every output comes from one. ``R`` below is
``ROWS``.

==================  =====  ========  =========================================
Port                Dir    Width     Function
==================  =====  ========  =========================================
``trg_clk``         in     1         trigger clock
``rst_n``           in     1         reset, already synchronized by the top
``scan_en``         in     1         scan shift enable, clock gate test enable
``scan_mode``       in     1         bypasses the tile's reset retiming
``scan_in``         in     8         chain inputs
``scan_out``        out    8         chain outputs, tied low before insertion
``win_valid``       in     1         the beat votes
``win_layer``       in     3         superlayer of the beat
``win_hits``        in     86        the tile's window
``win_end``         in     1         the slot's last cycle
``win_threshold``   in     3         the frame's threshold, with ``win_end``
``halo_lo_out``     out    3R        own columns 0 to 2 (column *k* in bits
                                     kR+R−1 to kR, row *r* in bit kR+r)
``halo_hi_out``     out    R         own column 31
``halo_lo_in``      in     R         lower neighbour's column 31
``halo_hi_in``      in     3R        upper neighbour's columns 0 to 2
``cand_data``       out    240       candidate *k* in bits 30k+29 to 30k
==================  =====  ========  =========================================

The tile ignores its pins in the first cycle in which ``rst_n`` is high and
takes them from the next cycle on.
The feeder registers the pins in cycle *n* + 1 for a beat in cycle *n*, and
drives ``win_*`` from that register and its slot state through a few gates.
The tile registers them in cycle *n* + 2.
``win_valid`` is high for received beats only. ``win_end`` is high in the
cycle that corresponds to slot cycle 4, whether or not that beat was received.
The masks and the per-superlayer windows take the frame's last beat one cycle
after the tile registers ``win_end``. In the following cycle they load the
next beat alone, or zero if there is none, so every frame starts from an
empty plane, even one with no received beat.
The top connects ``halo_lo_out`` of tile *t* to ``halo_hi_in`` of tile *t* − 1
and ``halo_hi_out`` of tile *t* to ``halo_lo_in`` of tile *t* + 1, modulo 4,
with no register between. ``cand_data`` holds the frame's candidates from
cycle *E* + 13 until the next frame's.

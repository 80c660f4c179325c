Nerite-HTF specification
========================

Nerite-HTF is the track finder of the drift-chamber Level-1 trigger. Every
41.7 ns it takes one frame of segment hit maps from the five axial
superlayers, votes them into a Hough plane of 128 phi0 columns by ``ROWS``
curvature rows, clusters the cells that reach a programmable superlayer
count, and sends the eight largest clusters as track words. Six SRAM rings
keep the last 204 frames of hit maps and track words, and a Level-1 accept
reads a window of them out on a valid/ready stream.

This document gives every rule that the reference model, the RTL and the
testbench follow. Ports and registers are listed in the interface
description. The floorplan and the clock and power plans are in the
physical design guide.

The RTL is frozen at commit ``1d5ab44``. Any later change to ``rtl/`` must
give its reason in its commit: a report, a design review finding or a
failing test.

Units and levels
----------------

The design has two levels. The top level ``nerite_htf`` holds the feeder,
the sorter, the rings, the readout, the register file and four identical
hardened tiles ``u_tile0`` to ``u_tile3``. Each tile ``htf_tile`` owns 32
phi0 columns and all ``ROWS`` curvature rows of the plane. ``ROWS`` is set
once, in the tile's own source, and is never overridden.

======================  =======  ==========================================
Unit                    Level    Function
======================  =======  ==========================================
``htf_feeder``          top      input register, slot tracking, windows
``htf_vote``            tile     window register, superlayer masks
``htf_threshold``       tile     active map
``htf_cluster``         tile     one candidate cluster per seed column
``htf_select``          tile     eight largest candidates of the tile
``htf_trackback``       tile     nearest segment per superlayer
``htf_tile_control``    top      root clock gate, settings and data flag of
                                 one tile
``htf_sorter``          top      eight largest of the four tiles, track bus
``htf_merge``           top      one merge stage of the sorter
``htf_seg_ring``        top      hit-map ring, four SRAMs
``htf_trk_ring``        top      header and track ring, two SRAMs
``htf_readout``         top      accept queue, copy engine, output FIFO
``htf_regfile``         top      register port and register bank
``htf_cdc``             top      configuration and status copies
======================  =======  ==========================================

Wrappers hold every kit cell that the RTL instantiates: ``htf_sram_512x64``
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, BIST port tied off, ``A_DLY`` tied to
1), ``htf_clock_gate`` (``sg13g2_slgcp_1``), ``htf_sync`` (two-stage
synchronizer) and ``htf_reset_sync`` (asynchronous assertion, two-stage
synchronous release).

Clocks and cycles
-----------------

``trg_clk`` runs at 120 MHz (8.333 ns) and ``cfg_clk`` at 40 MHz (25 ns).
The two clocks are asynchronous. Every block in this document is clocked by
``trg_clk`` unless it says otherwise.

A value that is driven in cycle *n* is captured by the rising edge that ends
cycle *n*. A register that captures it presents the result in cycle *n* + 1.
Latencies below count cycles in this sense: a track beat "in cycle
*E* + 17" is present on ``trk_*`` during cycle *E* + 17.

Frames and slots
----------------

A frame is the slot of five consecutive cycles that starts with a beat
carrying ``seg_first``. Slot cycle *k* (0 to 4) carries beat *k*. A beat is
a cycle with ``seg_valid`` high, and its ``seg_layer`` names the superlayer
(0 to 4) of its 128-bit hit map ``seg_hits``. Bit *i* of ``seg_hits`` is
phi column *i*.

A slot opens in these two cases only:

* A beat with ``seg_first`` arrives while no slot is open. It is beat 0.
* A slot ended in cycle *E*, cycle *E* + 1 has no beat, and cycle *E* + 2
  has a beat without ``seg_first``. The slot then began in cycle *E* + 1
  with its first beat missing, and the beat in cycle *E* + 2 is its beat 1.
  A lost first beat therefore never loses a frame that begins in the cycle
  after the previous slot ends. After any longer gap, and after the
  in-reset state, a frame without its first beat is not opened and its
  other beats count as errors.

A beat is received when it lies inside a slot, does not carry ``seg_first``
(beat 0 aside) and has a superlayer tag of 0 to 4. Only received beats vote.
Every other beat votes nowhere and counts as one error in the error counter:
a beat outside any slot, a beat with ``seg_first`` in slot cycle 1 to 4, or
a beat with a tag of 5 to 7. A slot cycle without ``seg_valid`` leaves its
beat missing. Because a slot always runs five cycles, frame ends are at least
five cycles apart, and frames may be separated by any number of idle cycles.
Several received beats may carry one superlayer. Their hit maps are ORed.

Frames are numbered from 0, counting every slot opened since the trigger
domain left reset (see Resets). The number is 24 bits wide and wraps.

Each frame carries the settings captured in the cycle of its slot cycle 0
(the threshold of the active configuration copy). A register write never
changes a frame that has already started.

Frame header
^^^^^^^^^^^^

Every frame has a 64-bit header, written to the track ring and sent first in
its readout.

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
63:40      frame           frame number
39:25      tags            beat *k*'s tag in bits 25+3k+2 to 25+3k, 0 if not
                           received
24:20      received        bit 20+k set when beat *k* was received
19         lost            set only in readout, for a frame that is not sent
18         error           a beat of this slot was not received because of its
                           ``seg_first`` or its tag
17         first_missing   slot cycle 0 had no received beat
16         truncated       at least one beat was not received
15:13      threshold       the threshold setting that the frame used, 0
                           included
12:5       dropped         set only in readout, in an event's first header:
                           accepts dropped on a full queue since the accept
                           before this event's, saturated at 255
4:0        zero
=========  ==============  ===================================================

Voting
------

The Hough plane has 128 phi0 columns *p* and ``ROWS`` curvature rows *r*.
Row *r* has the signed curvature index *q* = 2\ *r* + 1 − ``ROWS``, so the
rows are symmetric about zero curvature and hold both charges.

A track of curvature κ from the beam line crosses superlayer *s* at radius
*R*\ :sub:`s` displaced by κ\ *R*\ :sub:`s`/2 in phi (first order of the
conformal mapping). The superlayer radii are 200, 270, 340, 410 and 500 mm,
the largest curvature is 4.5 m\ :sup:`-1` (0.1 GeV/c in 1.5 T) and the phi
bin is 2π/128. In bins, the displacement at the largest curvature is
*G*\ :sub:`s`/1024 with the integer constants

====================  =====  =====  =====  =====  =====
superlayer *s*        0      1      2      3      4
*G*\ :sub:`s`         9387   12673  15958  19244  23468
====================  =====  =====  =====  =====  =====

The shift of superlayer *s* in row *r* is the integer nearest to
*G*\ :sub:`s` · *q* / (1024 · (``ROWS`` − 1)), with halves rounded away from
zero. In integer arithmetic, with *D* = 1024 · (``ROWS`` − 1)::

    shift(s, r) = sign(q) * floor((2 * G[s] * |q| + D) / (2 * D))

The magnitude never exceeds round(23468/1024) = 23, so every shift lies
within ±24 columns at every ``ROWS`` from 12 to 24. The table is computed at
elaboration by a constant function in ``htf_vote`` and in the same way by the
model.

Cell (*p*, *r*) sets bit *s* of its 5-bit superlayer mask when a received
beat of superlayer *s* has hit ``(p + shift(s, r)) mod 128``. The masks start
from zero in each frame.

Windows
^^^^^^^

The feeder cuts an 86-bit window for tile *t* (0 to 3) from each beat::

    window[i] = seg_hits[(32*t - 27 + i) mod 128]     i = 0 .. 85

Local column *c* (0 to 31) of tile *t* is global column 32\ *t* + *c*. Its
hit for row *r* is ``window[c + 27 + shift(s, r)]``, which always lies inside
the window. The window reaches three positions further each way than voting
needs, so that track-back can look three positions either side of any
prediction. Tile *t* keeps, for each superlayer, the OR of the frame's
windows of that superlayer (*W*\ :sub:`s`). These five 86-bit registers hold
every mask of the tile, because bit *s* of the mask of cell (*c*, *r*) is
*W*\ :sub:`s`\ [``c + 27 + shift(s, r)``]. No separate mask register is
needed, and the same registers serve track-back.

Threshold
^^^^^^^^^

At the end of the frame, cell (*p*, *r*) is active when its mask has at least
one bit set and at least ``threshold`` bits set. The threshold is a 3-bit
setting (reset value 4). A threshold of 0 acts as 1, and 6 or 7 make no cell
active.

Clusters
--------

Each tile looks for one candidate cluster in each of its 32 columns. For
local column *c* it uses the active cells of columns *c* − 1 to *c* + 3. The
halo supplies the columns outside the tile: column −1 is the lower-phi
neighbour's column 31, and columns 32 to 34 are the higher-phi neighbour's
columns 0 to 2. Tile 3 and tile 0 are neighbours through the wraparound.

Write *x*\ :sub:`k` (*k* = −1 to 3) for the set of active cells of column
*c* + *k*. Two operations are used on a column:

* dil(*v*) holds row *r* when *v* holds row *r* − 1, *r* or *r* + 1.
* fill(*x*, *m*) is the union of the vertical runs of *x* (maximal sets of
  active cells on consecutive rows) that contain a row of *m*.

If *x*\ :sub:`0` is empty the column has no candidate. Otherwise the seed is
the lowest run of *x*\ :sub:`0`, its lowest row *b* is the reference row, and
the cluster is found by one pass east and one pass west::

    e1 = fill(x1, dil(seed))
    e2 = fill(x2, dil(e1))
    e3 = fill(x3, dil(e2))
    w2 = fill(x2, dil(e1) | dil(e3))
    w1 = fill(x1, dil(seed) | dil(w2))
    w0 = fill(x0, seed | dil(w1))
    cluster = w0 + w1 + w2 + e3            (columns c to c+3)

The candidate is valid when no cell of *w*\ :sub:`0` has an active
8-neighbour in column *c* − 1, that is when *w*\ :sub:`0` and
dil(*x*\ :sub:`−1`) share no row. Its size is the number of cells of the
cluster, saturated at 15. A cluster that starts in the higher columns of
one tile and ends in the next is found by the tile that holds its
lowest-phi column, and the test against column *c* − 1 keeps every other
column from reporting it again.

Eleven cluster units serve the 32 columns in three batches, which enter in
cycles *E* + 4, *E* + 5 and *E* + 6 and pass three register stages each. The
columns that need the halo are in the last batch, so every result is
registered in cycle *E* + 9. Each unit works on neighbouring columns, so
that its logic can sit beside the map columns that it reads:

=========  =======  =======  =======
Unit       Batch 0  Batch 1  Batch 2
=========  =======  =======  =======
u (0-7)    3u + 1   3u + 2   3u
8          24       25       29
9          26       27       30
10         28       idle     31
=========  =======  =======  =======

Each unit also keeps its own copy of the token bits that pick its batch in
each stage, loaded a cycle ahead, so that no select net spans all eleven
units.

The architecture's rule takes the whole 8-connected set within columns *c* to
*c* + 3 and lets every run of column *c* seed. The stage evaluates one pass in
each direction and one seed a column, because the unbounded rule did not fit
its three cycles. The differences are listed in the design review.

Selection
^^^^^^^^^

Each tile keeps its eight largest valid candidates, ordered by size
(largest first) and then by column (lowest first). Slot 0 holds the first.
Slots without a candidate are zero.

The rank registers load in cycle *E* + 9. The first two batches' results
were registered two cycles and one cycle before the last batch's, and they
hold until the next frame's, at least five cycles later. The tile's
constraints therefore give the paths from them into the rank registers three
and two cycles. Like the map's lifetime, this rests on frame ends at least
five cycles apart, which the five-cycle slot guarantees. An assertion in
``htf_tile`` stops any simulation in which two frame ends come closer after
the tile's first reset, and
``make frame-spacing`` shows it stopping a bench that sends frames two or
four cycles apart.

Track-back
^^^^^^^^^^

For each kept candidate and each superlayer *s*, the predicted position in
the window is ``i0 = c + 27 + shift(s, b)``. The offset is the first *d* in
the order 0, −1, +1, −2, +2, −3, +3 for which *W*\ :sub:`s`\ [``i0 + d``] is
set. It is coded in 3-bit two's complement. When no such *d* exists the code
is ``100`` (none). Every ``i0 + d`` lies in 1 to 84, inside the tile's own
window, so the rule is the same at every column: a segment that lies beyond
the tile's edge, or that voted only into halo cells, is found like any other.

Four trace units share the work: they take slots 0 to 3 in cycle *E* + 11
and slots 4 to 7 in cycle *E* + 12. Each unit keeps its own copy of the token
bit that picks the second half, loaded a cycle ahead, so that no select net
spans all four units. An assertion in ``htf_trackback`` stops any
simulation in which a copy differs from the token after the tile's first
reset. The offsets of slots 0
to 3 are registered at the end of *E* + 11, while the copies are low from
*E* + 10 on, so the tile's constraints give the paths from the copies into
those registers two cycles. An assertion in ``htf_tile`` stops any
simulation in which the token's bit for *E* + 12 is high in *E* + 10 or
*E* + 11 after the tile's first reset, and ``make frame-spacing`` shows it stopping a bench that sends
frames two cycles apart.

Candidate format
^^^^^^^^^^^^^^^^

A tile sends each kept candidate as 30 bits: valid (29), local column
(28:24), reference row (23:19), size (18:15), offsets (14:0, superlayer *s*
in bits 3s+2 to 3s).

Track words
-----------

The sorter takes the four tiles' lists and keeps the eight largest by size,
then lowest global column. Word 0 holds the largest, and the words follow
in that order. Ties cannot go further, since each column has at
most one candidate. It works in three merges, each of two sorted lists of
eight into the eight largest, with registers between them: tiles 0 and 1
(``u_sorter/u_merge_01``) and tiles 2 and 3 (``u_sorter/u_merge_23``) in
cycle *E* + 14, then the final merge (``u_sorter/u_merge_final``) in cycle
*E* + 15. Each stage sits where its inputs meet, so that no path carries a
tile's candidates across the die and through merge logic in one cycle. A
tile that had no data in a frame (see Root clock gates) counts as eight
empty slots in that frame. A track word is 32 bits:

=====  ========  ==========================================================
Bits   Field     Meaning
=====  ========  ==========================================================
31     valid     the word holds a track
30:24  phi0      global column 32\ *t* + *c*
23:19  row       reference row *b*
18:15  size      cluster size, saturated at 15
14:0   offsets   superlayer *s* in bits 3s+2 to 3s, ``100`` for none
=====  ========  ==========================================================

Unused words are zero. Every frame, truncated or not, gives exactly four
beats on the track bus. Beat *j* (0 to 3) carries words 2\ *j* in
``trk_data[31:0]`` and 2\ *j* + 1 in ``trk_data[63:32]``, and ``trk_first``
marks beat 0.

Pipeline and latency
--------------------

Let *E* be the cycle of the slot's last cycle (slot cycle 4). Every frame
follows this schedule, whether or not its beats were received.

===================================================  =================
Stage                                                Result in cycle
===================================================  =================
feeder input register                                *E* + 1
tile window register, gate enables                   *E* + 2
superlayer masks complete                            *E* + 3
active map                                           *E* + 4
halo registered out, registered in                   *E* + 5, *E* + 6
cluster                                              *E* + 7 to *E* + 9
selection and track-back                             *E* + 10 to *E* + 12
tile candidate register                              *E* + 13
sorter                                               *E* + 14 to *E* + 16
track ring header write                              *E* + 16
track beats 0 to 3 on ``trk_*``                      *E* + 17 to *E* + 20
===================================================  =================

The last track beat is therefore 20 cycles after the slot's last cycle and
at most 24 cycles after the frame's last received beat, which is the
trigger's latency budget. A frame that received only its first beat uses all
of it. Every unit accepts one frame every five cycles.

Rings
-----

Both rings have 1024 entries, and frame *f* uses entries
``(5f + k) mod 1024`` for *k* = 0 to 4. Consecutive entries alternate
between two banks (the entry's lowest bit), and the bank address is the
entry's upper nine bits.

The segment ring keeps beat *k* of frame *f* in entry 5\ *f* + *k*: the
received hit map, or zero for a beat that was not received. Each bank is a
pair of macros (bits 63:0 and 127:64). It writes one entry in each slot
cycle.

The track ring keeps the frame header in entry 5\ *f* and track beat *j* in
entry 5\ *f* + 1 + *j*. Each bank is one macro. It writes the header in
cycle *E* + 16 and beat *j* in cycle *E* + 17 + *j*.

Every write of a frame goes to the other bank from the write before it, so a
read waits at most one cycle for its bank. Writes never wait. Frame *f* + 204
overwrites frame *f* in both rings, the segment ring first.

Each macro's ``A_DOUT`` is captured in a register next to its pins in the
cycle after the read, because clock to output is about 6.5 ns at the slow
corner. The bank multiplexer follows one cycle later.

Readout
-------

An accept is a cycle with ``l1a_valid`` high. It names frame *A*: the newest
frame whose slot ended in or before the accept's cycle, minus ``ro_offset``.
The event covers the ``ro_length`` frames that end with *A*, oldest first.
``ro_offset`` (8 bits, reset 16) and ``ro_length`` (4 bits, reset 4, 0 acts
as 1) are taken from the trigger domain's configuration in the accept's
cycle. Before any frame has ended since the trigger domain left reset, the
newest frame counts as frame −1 (0xFFFFFF), so every frame of the event is
lost. Every frame of the window has completed when the accept is taken,
and its track words are written within the fixed latency, so an event never
waits for input.

The accept queue holds four accepts, each with its own *A* and length. An
accept holds its place in the queue until the last frame of its event has
been copied into the FIFO or sent as lost. An accept that finds the queue
full is dropped and counted, in the status
counter and in a dropped count kept beside the queue (saturated at 255). The
next accept that the queue takes stores the dropped count with its *A* and
length and clears it, and its event's first header carries it in bits 12:5.
A receiver that pairs events with accepts therefore learns, at the first
event after a loss, how many accepts were lost before it. Accepts dropped
while the trigger domain counts as in reset are counted nowhere. Events are sent in
the order of their accepts, without gaps between frames other than waits
for the FIFO and the banks.

Copy
^^^^

Frames are copied into a 16-word output FIFO, one frame at a time. A frame's
copy starts only when its track words have been written and the FIFO has
room for 15 words, so a copy that has started never stalls. When the copy
starts, the frame is lost if it was not written since the trigger domain
left reset, or if more than 199 frames younger than it have their slot cycle
0 at least six cycles before the copy starts. With the queue empty and the
FIFO free, an event's first copy starts six cycles after its accept. These 4
frames of margin cover the copy before frame *f* + 204 overwrites the segment
entries.

A frame that is sent gives 15 words: the header from the track ring, track
beats 0 to 3, and then for beats 0 to 4 the segment entry's bits 63:0 and
127:64. A lost frame gives only its header, with bit 19 set, the frame number
*A* − ``ro_length`` + 1 + *i* (modulo 2\ :sup:`24`), the dropped count if it
is the event's first frame, and all other bits zero.
``ro_last`` marks the last word of the event.

Output stream
^^^^^^^^^^^^^

``ro_valid``, ``ro_data`` and ``ro_last`` come from an output register. A word
is transferred in a cycle in which ``ro_valid`` and ``ro_ready`` are both
high. ``ro_ready`` drives the register's hold enable directly. The register
passes one word in every cycle in which ``ro_ready`` is high and the FIFO
holds a word, and a word is neither repeated nor lost when ``ro_ready``
changes. A frame's copy starts only when the FIFO has room for its 15
words, so with ``ro_ready`` held high the frames of one event follow each
other six idle cycles apart, plus any bank waits while the rings are
written. ``ro_valid`` never falls without
a transfer. Back-pressure stalls the copy of the next frame, never the ring
writers, the track bus or the input.

Status counters
---------------

The trigger domain keeps five 16-bit counters that saturate at 65,535 and
clear with ``trg_rst_n``: frames opened, error beats, accepts taken, accepts
dropped, and frames sent as lost. They reach the register file through the
status copy.

Registers and crossings
-----------------------

The register port runs on ``cfg_clk`` with a four-phase ``reg_req`` and
``reg_ack`` handshake and never waits on ``trg_clk``. Writes go to
``cfg_clk`` registers. A toggle handshake copies the whole configuration into
the trigger domain again and again, starting each copy as soon as the last
one has completed. The ``trg_clk`` side samples a ``cfg_clk`` hold register
that has no asynchronous reset and loads only between copies, so neither a
write nor a ``cfg_rst_n`` can land in a half-sampled copy. A new setting takes
effect at the first frame that starts after the copy carrying it has landed.
That copy lands at most five ``cfg_clk`` plus four ``trg_clk`` cycles
(158 ns at the nominal clocks) after the rise of ``reg_ack`` on the write.
A second toggle handshake copies the status counters back, and register
reads return the ``cfg_clk`` copy.

Every crossing is a two-stage synchronizer on a toggle, followed by the
qualified capture of held data. Crossings are bounded in timing by a
maximum delay of one ``trg_clk`` period.

Resets
------

``trg_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. With both
clocks running, ``trg_rst_n`` must stay asserted for at least 125 ns (15
``trg_clk`` cycles, five ``cfg_clk`` cycles) and ``cfg_rst_n`` for at least
100 ns (four ``cfg_clk`` cycles, 12 ``trg_clk`` cycles). That clears every
pipeline stage, handshake and synchronizer behind the reset, and lets the
other domain's side of both handshakes act on the cleared state before the
reset domain restarts: the acknowledgement of a copy needs up to 75 ns to act
in ``cfg_clk``, and a restart before that could sample a hold register that is
still loading. Four cycles of the reset's own clock do not cover this for
``trg_rst_n``, which is why its minimum is set by ``cfg_clk``.

Each reset reaches the registers that feed a crossing through a two-stage
synchronizer in both directions, so that its assertion is synchronous there:

* ``cfg_rst_n``: the hold register of the configuration copy stops loading
  two ``cfg_clk`` cycles after the pin falls, and the configuration registers
  and the ``cfg_clk`` side of both handshakes take their reset one cycle later.
* ``trg_rst_n``: the status hold register stops loading two ``trg_clk``
  cycles after the pin falls, and the status counters and the ``trg_clk`` side
  of both handshakes take their reset one cycle later.

The hold registers keep their content through either reset, and they are
never loaded in the cycle in which their sources change to the reset values.
A reset at any phase of a copy therefore leaves the other domain sampling one
whole word, old or new, never a mix of old bits and defaults. All other
registers take the reset asynchronously at the pin.

* ``trg_rst_n`` alone clears the trigger domain: frames in flight, the accept
  queue, the FIFO, the frame count and the rings' written-frames count. The
  track and readout outputs go low. After the release the domain counts as in
  reset until the first configuration copy after the release has landed, at
  most ten ``trg_clk`` plus four ``cfg_clk`` cycles (183 ns at the nominal
  clocks) after the pin rises. Until then it drops beats and accepts,
  uncounted, and frame numbering restarts at 0 with the first slot opened
  after it.
* ``cfg_rst_n`` alone restores the register defaults and holds ``reg_ack``
  low. The trigger domain runs on with its last copy, and the defaults reach
  it with the first copy after the release. The status registers read zero
  until the first status copy after the release has landed, at most eleven
  ``cfg_clk`` cycles (275 ns) after the pin rises.
* Both together give the state after power-up. Released together, they
  end the in-reset state at most seven ``cfg_clk`` plus four ``trg_clk``
  cycles (208 ns at the nominal clocks) after the pins rise.

No port takes a transfer while the logic behind it is in reset: ``reg_ack``
stays low, and beats and accepts are dropped.

Clock gating
------------

Every register group is clocked through an ``htf_clock_gate``. Its enable
comes from a register through little logic, computed a stage ahead, and is
data dependent: a group is clocked only when its incoming data or its present
content is nonzero, or when it must clear. Empty frames therefore clock little
more than the frame counters and the trunk of the tree. The gate's test enable
is ``scan_en``.

Root clock gates
^^^^^^^^^^^^^^^^

Each tile's clock comes through a root gate of its own at the top, so that a
frame without hits for a tile does not clock the tile at all. A tile has data
in a frame when at least one received beat of the frame has a hit in the
tile's window. Its gate opens in the cycle in which such a beat is in the
feeder's input register, so that the tile's window register takes the beat,
and stays open through cycle *E* + 16 of that frame. It is also open from
the assertion of ``trg_rst_n`` until the trigger domain leaves its in-reset
state, so that every tile's reset retiming releases and its pipeline clears,
and whenever ``scan_en`` is high.

A shut tile keeps its last outputs, so the top hides them in frames without
its data:

* The tile sees ``win_end`` only for frames with its data, so that no frame
  starts the tile's pipeline while a gate opened by an earlier frame closes
  in the middle of it.
* The sorter takes the tile's candidates as empty in frames without its
  data.
* The tile's threshold is driven on its ``win_threshold`` pins with the
  frame's value from cycle *E* + 1 until the next frame's *E* + 1, and the
  tile takes it in *E* + 1, when every tile with data in the frame is
  clocked. A tile that was shut at the frame's first beat therefore takes
  the frame's threshold, not the one of the last frame it saw.

The halo needs no such care: a tile whose window is empty has no active cell
near its edges, so a neighbour whose edge cells are active always sees a tile
that was clocked in that frame (its window holds every vote into the
neighbour's three nearest columns).

Power
-----

Standard-cell power with empty frames is at most 15% of full load, and at
8% segment occupancy at most 45%. Full load is the sustained workload at
30% occupancy. ``make power`` measures it at the typical corner from the
gate-level activity of the bench's workload at each load over its traffic
window, on both levels' routed netlists with extracted parasitics; the six
SRAMs are reported apart (``scripts/power/README.rst``).

=====  =============  =========  =====  ==========  ======  =====  =====  =====
Load   Clock network  Registers  Logic  Macro pins  Cells   Ratio  Limit  SRAMs
=====  =============  =========  =====  ==========  ======  =====  =====  =====
0%     9.96           3.21       2.88   0.03        16.07   0.092  0.15   16.36
8%     42.66          21.92      15.91  0.14        80.62   0.460  0.45   17.11
30%    61.60          46.50      67.13  0.20        175.43  1.000         19.00
=====  =============  =========  =====  ==========  ======  =====  =====  =====

mW, run R23: the top of R23 and the tile of R22, as their sign-offs judged
them. The 8% load misses its limit: each tile's clock runs in 0.997 of the
cycles at that load, and the four tiles give 54.3 of the 80.62 mW. R17
read 0.098 and 0.439 with the tile of R14. With empty frames the root
gates never open, and
the top's own clock network is most of what remains.

Scan
----

All flops are muxed-D scan flops, inserted after synthesis. Chains stay within
one clock domain and hold at most about 1,200 flops. The tile has eight chains
on ``scan_in[7:0]`` and ``scan_out[7:0]``. The top passes each tile chain to its
own pins and adds its own chains. With ``scan_mode`` high, every reset
synchronizer is bypassed so that the reset pins control the flops directly.
The SRAMs are not tested by scan.

Design review
=============

The plan was reviewed against the statement of work by working concrete
cases through it. Each finding below gives the failing case, its severity,
the fix now in the specification (or the reason for none), and the testbench
run or flow run that covers it. Run names are those of the top-level
testbench (``designs/nerite_htf.json``).

The plan was revised after the first layout pass (runs R09 to R11) for the
cluster and track-back rules, the sorter's stages, a root clock gate per
tile, the candidate pins and the east strip, and the revision was reviewed
in the same way. Its findings are DR-22 to DR-28. The top's part of the
revision is in the RTL. The tile's part (the exact cluster rule, track-back
to the nearest voter and the 83-bit window) is not: its first structure
did not fit the tile (run R12), and DR-14 to DR-16, DR-23 and DR-25 stay
open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Active cells (40,5), (40,7), (41,6): both runs of column 40 seeded a
       cluster of size 2 instead of one of size 3. The shape (40,5), (41,6),
       (42,7), (41,8) seeded twice as well.
     - serious
     - The seed is the lowest run of the column, and the west pass brings
       the other runs of the column into its cluster, so they seed nothing.
     - ``test=cluster`` (both shapes in one tile and across the tile 3 to
       tile 0 wraparound)
   * - DR-2
     - A registered ``ro_ready`` repeats a word after ready rises and loses
       one after it falls.
     - serious
     - ``ro_ready`` drives the output register's hold enable directly. Its
       budget is 8.333 − 4.2 − 0.25 = 3.9 ns.
     - ``test=random`` (``ro_ready`` random every cycle, every word checked
       once and in order)
   * - DR-3
     - A copy stalled by ``ro_ready`` resumes after frames *g* + 204 and
       *g* + 205 have overwritten frame *g*'s hit maps, and sends them under
       a good header.
     - serious
     - A copy starts only with room for all 15 words, so it never stalls,
       and the age test counts from the segment ring's writer with a margin
       of four frames.
     - ``test=readout`` (ready held low for 1,100 cycles at
       ``ro_offset`` 190, and an event at ``ro_offset`` 255)
   * - DR-4
     - After a trigger reset, an accept at frame 49 with ``ro_offset`` 120
       reads stale ring entries as valid.
     - serious
     - A count of frames written since the release decides, and older frames
       are sent as lost.
     - ``test=trg_reset``
   * - DR-5
     - After an even number of copies, a trigger reset alone starts no copy,
       and the trigger runs on defaults while reads show the programmed
       values.
     - serious
     - The configuration is copied continuously, and the trigger domain
       counts as in reset until the first copy after its release.
     - ``test=trg_reset``, ``test=both_resets``
   * - DR-6
     - A frame with only its first beat needs 4 + 20 = 24 cycles, so no
       stage may take a spare cycle.
     - serious
     - The pipeline is fixed at 20 cycles from the slot's last cycle.
     - ``test=workload`` (``FIGURE latency``, truncated frames included),
       ``test=random``
   * - DR-7
     - At 16 rows the tile's flops alone fill 74% of a 1.25 × 0.62 mm tile at
       52%, and the column of tiles overflows the die.
     - serious
     - The outline is derived from the first synthesis of each level.
     - Trial synthesis counts (runs R01 and R03) and the floorplan in the
       physical design guide
   * - DR-8
     - Tile 3 seeds a cluster at phi 127 that grows into phi 0 to 2, whose
       voters in a +24 row lie outside tile 3's window.
     - serious
     - Track-back is defined on the tile's own window (see DR-15), which
       reaches three positions past every prediction (DR-17).
     - ``test=cluster`` (wraparound cluster and its offsets, edge columns
       of every tile)
   * - DR-9
     - A threshold written during back-to-back frames reaches the active map
       of the frame in flight only when there is no gap.
     - moderate
     - Every setting is captured with the frame's slot cycle 0, and each
       accept keeps its own window.
     - ``test=config``
   * - DR-10
     - A ``cfg_rst_n`` during a copy lets the trigger side sample a mixed
       threshold of 0 or 7.
     - moderate
     - The trigger side samples a hold register that has no asynchronous
       reset and loads only between copies.
     - ``test=config`` (``cfg_rst_n`` in twelve successive cycles of a
       copy); see DR-18 for the reset's own timing
   * - DR-11
     - ``ro_offset`` 1 and ``ro_length`` 4 named frames not yet received,
       and the event waited without bound.
     - moderate
     - The window ends at the accepted frame, which has completed.
     - ``test=readout`` (accept followed by an input pause)
   * - DR-12
     - Frame 100 without its first beat was lost and shifted every later
       frame number.
     - moderate
     - A beat without ``seg_first`` one cycle after a back-to-back slot was
       due opens that slot with its first beat missing.
     - ``test=readout``, ``test=random`` (frame numbers in readout
       headers)
   * - DR-13
     - 4,700 to 6,300 flops over four chains exceed the limit of about 1,200
       a chain.
     - moderate
     - The tile has eight chains.
     - Chain lengths from ``scripts/check_floorplan.tcl`` on the placed
       tile (eight chains of at most 409 flops, run R03). The scan shift
       simulation (``make scan-shift``) shifts a pattern through every
       chain of both levels and checks lengths and contents.
   * - DR-14
     - The rule that takes the whole 8-connected set in columns *c* to
       *c* + 3 and lets every run of column *c* seed needs per-run flood
       fills of up to 2 × ``ROWS`` steps, which do not fit the three cluster
       cycles or the tile's area. A column whose lowest run is not connected
       to a second cluster higher up (cells (40,2) and (40,9), column 41
       empty) reports only the lower one.
     - serious
     - None in this revision. Each column seeds one cluster from its lowest
       run, found by one pass east and one pass west. Shapes that need a
       second turn, and second clusters in one column, are not reported. The
       model follows the same rule.
     - ``test=cluster`` (random shapes at thresholds 2 to 4 against the
       model, which follows the same rule). Open item, see DR-16.
   * - DR-15
     - Finding the nearest voter among the segments that voted into the
       cluster's own-column cells needs each kept cluster's cell set at
       track-back, which the pipeline does not hold.
     - moderate
     - Track-back takes the nearest hit of the superlayer within ±3 columns
       of the reference cell's prediction in the tile's window. Such a hit
       can belong to another track.
     - ``test=cluster``, ``test=random``. Open item.
   * - DR-16
     - Row 7 active in phi 10 to 16: column 10 seeds a cluster that stops at
       column 13, and every later column has an active neighbour to its
       west, so cells 14 to 16 belong to no cluster. With threshold 1 and a
       full hit map no column seeds and the frame reports no track.
     - serious
     - None in this revision. A rule that splits a region wider than four
       columns at fixed columns needs the region's full extent, which the
       bounded passes of DR-14 do not see.
     - ``test=cluster_wide``, which checks the statement of work's rule
       (reported sizes cover every active cell, eight tracks from a full
       map) and fails. Open item.
   * - DR-17
     - A cluster whose reference cell lies in column 29 to 31 of a tile can
       have its nearest segment up to three positions past the tile's
       80-bit window, so track-back read "none" at a tile edge and a real
       offset elsewhere.
     - moderate
     - The window is 86 bits, three positions more on each side than voting
       needs, so every position that track-back reads lies inside it.
     - ``test=cluster`` (reference cells in columns 29 to 31 and 0 to 2 of
       every tile, segments that voted only into halo cells)
   * - DR-18
     - ``cfg_rst_n`` falling just before a ``cfg_clk`` edge resets the
       configuration registers at slightly different times, so the hold
       register can capture a mix of old bits and defaults, and the reset
       toggles the request, which starts a copy of that word.
     - serious
     - Each reset reaches the registers that feed a crossing through a
       two-stage synchronizer. The hold register stops loading a cycle
       before its sources take their reset, for the configuration and the
       status copy alike.
     - RTL assertions in ``htf_cdc`` (a hold register never loads when its
       sources reset), exercised by ``test=config`` (``cfg_rst_n`` swept
       over every phase of a copy) and ``test=trg_reset``
   * - DR-19
     - An accept that meets a full queue was dropped without a trace in the
       stream, so a receiver that pairs events with accepts pairs every
       later event with the wrong accept.
     - serious
     - Dropped accepts are counted beside the queue, and the next queued
       accept carries the count into its event's first header (bits 12:5).
     - ``test=readout`` (counts of 2 and 255)
   * - DR-20
     - Gating by nonzero content keeps almost every 32-bit group clocked at
       8% occupancy, which could break the 45% power target.
     - moderate
     - The tile stores no masks: five window registers hold them, and the
       gating groups are the window, the active map quarters and the
       pipeline stages. The power script measures the ratio.
     - ``make power`` at 0%, 8% and 30% occupancy
   * - DR-21
     - Four ``trg_clk`` cycles (33 ns) of ``trg_rst_n`` are shorter than the
       75 ns that an acknowledgement needs to act in ``cfg_clk``, so the
       trigger side can restart against an old request and sample a hold
       register that is still loading.
     - serious
     - ``trg_rst_n`` must stay asserted for at least 125 ns (five
       ``cfg_clk`` cycles), and ``cfg_rst_n`` for at least 100 ns, with
       both clocks running.
     - ``test=trg_reset`` (125 ns in each of 24 phases of a copy),
       ``test=both_resets``, ``test=cfg_reset``
   * - DR-22
     - After ``trg_rst_n`` no tile has had a clock edge, so each tile's
       reset retiming flop still holds reset. The first frame's first hit
       opens the root gate, and the edge that loads superlayer 0 also
       releases the tile's reset, so superlayer 0 is lost and a track with
       one segment in each superlayer at threshold 5 is not found. A tile
       that never sees a hit stays in reset while the segment port accepts
       beats.
     - serious
     - Every root gate is open from the assertion of ``trg_rst_n`` until
       the trigger domain leaves its in-reset state, and in scan shift.
     - ``test=trg_reset`` (the first frame after each trigger reset carries
       each tile's first hit, and a tile without hits for 30 frames then
       sees a track)
   * - DR-23
     - A U-shaped narrow region (column 30 rows 0 to 11, cell (31,11),
       column 32 rows 0 to 11) across the edge of tiles 0 and 1: a search
       bounded at eight steps lets tile 0 report 22 cells and tile 1 a piece
       of 9, so six cells count twice, or, started from tile 1's block,
       loses column 32 rows 0 to 2.
     - serious
     - Planned: connectivity exact inside each strip of four columns with
       its neighbours, so every tile that sees a region gives it one
       partition. Its first structure took 100,886 cells and missed setup
       by 12.67 ns before wires (run R12), so the tile keeps the bounded
       rule of DR-14 for now. Open.
     - Not covered yet. The present rule is checked against the model,
       which follows it (DR-14).
   * - DR-24
     - Tile 2 has seen no hit since frame 10 and last captured threshold 3.
       Threshold 4 is written before frame 50, whose first beat hits only
       positions 0 to 20, so tile 2 gets no edge then, keeps 3, and reports
       a cell of count 3 at column 80 that the other tiles would drop.
     - serious
     - The top carries each frame's threshold in its control pipeline and
       drives every tile's ``win_threshold`` with it from the cycle after
       the frame's last beat until the next frame's, when every tile with
       data in the frame is clocked.
     - ``test=config`` (a threshold change on the frame at which an idle
       tile first sees hits, with its first beat empty)
   * - DR-25
     - With a nearest-voter rule, positions 32\ *t* − 27 to 32\ *t* − 25
       of an 86-bit window can never have voted into a column of 32\ *t* or
       above, since shifts are at most 24, so their flops, pins and wires
       serve nothing.
     - moderate
     - Planned with the nearest-voter rule of DR-15: 83 positions,
       32\ *t* − 24 to 32\ *t* + 58. The present track-back takes the
       nearest hit, which needs the 86-bit window (DR-17). Open.
     - Not covered yet
   * - DR-26
     - A merge of tiles 0 and 1 midway between their pins sends tile 1's
       candidates north beside the merged result running south, so one cut
       of the east strip carries about 610 wires where about 350 were
       counted.
     - moderate
     - The sorter is three register-bounded merges: tiles 0 and 1 at tile
       1's candidate pins, tiles 2 and 3 at tile 2's, and the final merge
       beside the track ring. The east strip's width counts the buses from
       the tiles to the stages.
     - The top's global route with no overflow in the east strip, and the
       wire count along it in the physical design guide
   * - DR-27
     - Four tiles and three channels take 4,700 of the 4,918 um die height,
       and tile 0's 96 wraparound pins lie on its north edge, which was the
       die edge, with only horizontal Metal5 over the tile.
     - moderate
     - A strip along the north edge above tile 0 carries the wraparound
       links to those pins.
     - The top's floorplan check of strip widths and the global route
       around tile 0
   * - DR-28
     - In tile 0, with a prediction at position 0 and voters at 127 and 1,
       "lower phi" gives 1 by global number and 127 by window order.
     - moderate
     - At equal distance the negative offset wins. The present track-back
       already tries offsets in the order 0, −1, +1, −2, +2, −3, +3.
     - Not covered by a directed case yet

R13 Tile timing repair, top regions and a balanced clock
=========================================================

Two threads ran side by side: the timing repair on the tile's routed
database of R12, and the top's floorplan and clock structure on the revised
RTL, judged at the clock tree and the global route. The tile's RTL and the
top's RTL are those of R12.

The tile's timing repair
------------------------

R12's tile ended its sign-off with setup -0.937 ns from the threshold
register (320.8 fF), hold -0.027 ns at the ``win_layer`` pins, two slew and
four capacitance misses, and seven ``scan_out`` ports without a buffer. The
repair stage of R11 was run on it first, unchanged except for a buffer at
every output port that a register drives:

::

    timing_eco: before the repair: 231 setup and 3 hold endpoints missed; 2 slew and 4 capacitance violations
    [INFO RSZ-0038] Inserted 41 buffers in 14 nets.
    timing_eco: after the repair: 151 setup and 0 hold endpoints missed; 0 slew and 3 capacitance violations
    worst slack max -1.307

The length bound on detoured routes had strung six ``sg13g2_buf_1`` cells
(2.9 ns) on a path from a cluster column result into selection. The tile's
repair now leaves detours alone, keeps ``sg13g2_buf_1`` out of
``repair_design``, and runs in rounds, each on the extraction of the one
before, the last with a 10% margin on slew and capacitance for the reroute.

======================  ==========  ========  ==========  ======  ===========
Database                Setup (ns)  TNS (ns)  Endpoints   Hold    Slew / cap
======================  ==========  ========  ==========  ======  ===========
R12 route repair        -0.937      -41.6     231         -0.025  2 / 4
Round 1, length bound   -1.307      -60.2     151         0.051   0 / 3
Round 1                 -0.519      -21.6     123         0.051   6 / 3
Round 2                 -0.442      -6.8      33          0.051   0 / 1
Round 3, 10% margin     -0.441      -6.7      27          0.051   0 / 0
======================  ==========  ========  ==========  ======  ===========

The figures are the stage's own, on its OpenRCX extraction after its
detailed route. The antenna repair after round 2 left no routing or
antenna violation, and the finish stage now starts from it. Sign-off on
that database (``signoff run signoff/htf_tile.toml --record``) ended in
``SIGNOFF OPEN htf_tile: 25 passed; open: slack, electrical``, with setup
-0.441 ns (32 of 9,964 endpoints, TNS -6.75 ns, ``token[6]`` into a cluster
column result), hold +0.053 ns, the port buffers passing, and one pin over
the capacitance limit (``u_threshold/g_quarter[1].part[42]``, 306.1 fF
against 300).

Nearest-voter track-back, second structure
------------------------------------------

The rule asks for a second structure before the nearest-voter track-back
is listed (DR-15, DR-25, DR-28). This one works on the tile's present
clusters and finds the nearest voter of every seed column before
selection: eight engines serve the 32 seed columns in four batches of two
cycles, each rebuilding the column's cluster from its seed run and testing
the seven offsets of all five superlayers against its cells, with the
window copy moved down eight positions after each batch, so that each
engine reads fixed window bits. Each slot then picks its column's 15 bits,
and the candidate register loads at the present cycle. Synthesis of the
unit alone, Yosys with the slow Liberty and OpenSTA at 8.333 ns with
0.25 ns uncertainty and 5% derate, without wires:

==========================================  ======  ======  ==========  ===========
Unit                                        Cells   Flops   Area (um2)  Worst slack
==========================================  ======  ======  ==========  ===========
Present ``htf_trackback`` (nearest hit)     7,424   1,109   156,213     +5.18 ns
Second structure (nearest voter)            14,050  1,750   229,850     +0.89 ns
First structure (R12), measured again       31,712  1,987   476,911     -0.92 ns
==========================================  ======  ======  ==========  ===========

A unit test against a Python reference of the rule on the present cluster
rule passed 1,628 samples on two seeds, with directed cases at the window's
ends, through halo cells, at ties and with no voter, and failed on a
reference in which the positive offset wins a tie (20 of 94 samples). The
unit was not run in the tile's bench, with scan flops or with wires, and it
is not in the tile: it needs the tile's RTL, model and bench revised and a
new layout of a tile whose setup still misses.

The bench's survivors
---------------------

Two top mutants survived the bench: the status copy's load condition held
at 1 (``htf_cdc``) and a write register of the segment ring without its
reset (``htf_seg_ring``). A status read in traffic must now return a count
at least 5 cycles old, and the ``trg_reset`` run ends with a reset right
after a slot that sets every 16-bit group. Both checks fail on a copy of
the RTL with the fault (``register 05: expected 209 to 222, got 223``), and
the top's mutants went from 28 of 30 to 30 of 30 (control 15 of 20); the
tile's stayed at 29 of 30 and 14 of 20. A check of clock-gate activity
caught eight more survivors, but it watched the gates inside the design,
which the bench may not do, and it is not in the bench.

The top's regions and clock
---------------------------

R12's top did not converge at the global route (17,000 to 25,700
overflow), with ``u_merge_01`` in a 180 um east strip and the feeder placed
in the east strip, and its trunk reached the tiles at 1.36 to 4.02 ns. Each
run below goes from the floorplan to the global route with the committed
RTL of R12 and the tile's views of that time; each changed what the one
before had shown.

Regions in the global placer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Regions for the feeder and the three merges stopped the global placer:

::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The same happened with R12's sorter regions. The regions are now recorded
on the block, a stage's region is a soft blockage during global placement,
and the placement hook moves each group into its region afterwards.

Trunk and balance
^^^^^^^^^^^^^^^^^

With a buffer at every tap (20 trunk buffers over 4,349 um), tile 0's pin
stood at 4.32 ns and the registers' target at 6.30 ns. The feeder, whose
registers now run the whole west strip, had one tap, whose tree held 20
``sg13g2_buf_16`` in series. The root gates' enables missed setup by
3.05 ns before repair: the enable came from the feeder's input register
through the tile control's logic, which placement had spread between the
west strip and the tile's clock pin. The trunk now has a buffer every
800 um with the taps on its wire, tall groups are split into bands, and
each tile control has a region beside its tile.

With taps on the wire (6 trunk buffers) the tile pins came to 4.15 ns, but
a group's gated registers stood up to 1.5 ns from its ungated ones
(``u_readout/fifo_count`` at 4.65 ns against 6.1 ns), because the tree
builder builds each gate's tree on its own, and ``ro_ready`` into the
readout missed by 1.32 ns. The balance now takes each clock gate to the
registers' latency as well. Its first version hung late gates on the
tap's delay cells, and one of those (``sg13g2_dlygate4sd3_1``) then drove
0.318 pF with 1.99 ns of slew; the SRAM clocks came to 8.1 to 10.2 ns, and
their capture registers missed by 2.6 ns. The walk now stays below the
tap, and the SRAM clocks are taken earlier too.

The flow's timing of ``scan_en`` at 8.333 ns took repair's effort on paths
that sign-off times only in shift mode at 40 ns (2,757 ns of TNS after the
tree in one run, most of it into clock gates' test enables). The flow's
constraints now give those paths four ``trg_clk`` cycles.

Floorplan
^^^^^^^^^

============================================  ==================  =========================
Run                                           Overflow            Where
============================================  ==================  =========================
Merges 600 um wide at 35%, moved by position  47,200 (iter. 15)   east end of the merges,
                                                                  x 1,750 to 2,000 um
Merges 1,148 um wide at 25%, by position      89,500 (iter. 5)    east end, x 2,000 to 2,500 um
Merges 800 um wide at 28%, by rank            17,800 (iter. 10)   notch and east strip above
                                                                  it; west strip
Feeder inputs at their pins, east strip       5,811 (iter. 15),   west strip and over tiles 1
376 um                                        not converged       and 2, y 2,250 to 3,500 um
============================================  ==================  =========================

The first two moves kept the clusters that global placement had formed
along the soft blockages' edges (85 to 106% in 100 um bins). Spread by rank,
the merges stood at 20 to 40%. The east strip above the notch then carries
all of tile 0's candidates, about half of tile 1's, the track pins' wires,
the wraparound links and the controls (521 wires), where the plan had
counted 313 on two whole vertical layers; the global router derates
Metal2 by 68% under the rows, so the plan now counts 1.33 layers and the
track pins, and gives a 376 um east strip. The west strip carries the
tiles' windows and each root gate's window reduction (270 wires at a tile
edge), and the plan now sizes it too (195 um). The die grows from
2,453.76 to 2,920.80 um in width.

With the west strip sized too (195 um, die 2,920.80 um wide), the global
route converged to 198 overflow after 20 iterations, in five minutes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          468292        225291           48.11%             0 /  1 / 18
    Metal3         1513028        382247           25.26%             3 /  1 / 27
    Metal4         1203333        383985           31.91%             0 /  2 / 134
    Metal5         2713937        225514            8.31%             2 /  1 / 19
    Total          5898590       1217037           20.63%             5 /  5 / 198

The rest lies in the channels beside tiles 2 and 3 and at the notch's
corner, at most five a cell.

Timing of the last floorplan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``clock_balance.tcl`` matched the tile pins at 4.05 to 4.09 ns after 0 to
6 delay cells, put the registers' latency at 6.07 ns, delayed 12 early
gates and took 87 late ones from higher up, and took the six SRAM clocks
3 or 4 stages earlier (5.86 to 6.17 ns). ``scripts/clock_boundary.tcl`` on
the global route, with placement estimates:

=============================  ==================  ========  =======
Group                          Insertion (ns)      Skew      Result
=============================  ==================  ========  =======
Top port registers (137)       6.166 to 7.427      0.632 ns  FAIL
``u_tile0``, both sides        5.774 to 6.502      0.391 ns  pass
``u_tile1``, both sides        5.816 to 6.502      0.390 ns  pass
``u_tile2``, both sides        5.831 to 6.469      0.323 ns  pass
``u_tile3``, both sides        5.857 to 6.892      0.761 ns  FAIL
=============================  ==================  ========  =======

R10's routed top, before the trunk, read 1.032 ns at its port registers and
0.646 to 0.871 ns at the tiles. Setup after the tree's repair was
-4.126 ns (TNS -25.2 ns), and -4.680 ns (304 endpoints, TNS -278.1 ns) on
the global route's parasitics, where the stage does no repair (both slow
corner, estimates). The worst paths:

- ``u_tile_control0/hold_open``: a chain of 20 ``sg13g2_buf_1`` rebuffer
  cells (about 2.5 ns) that the tree stage's repair strung on the path
  from the feeder's input register.
- The root gates' enables (-1.84 to -2.15 ns): each runs from the tile
  control's logic beside the feeder in the west strip, across the tile, to
  the gate at the tile's east clock pin, which is clocked 2 ns before the
  registers. The last gate of the enable logic (an ``sg13g2_nand3_1``)
  drives that 1.2 mm wire.
- ``u_merge_23`` (-1.79 ns and about 250 endpoints): tile 3's candidates
  run 1,000 um north to the merge and through it in one cycle.

The repair at the tree stage placed 1,035 hold buffers (R12: 1,290).

Detailed route
^^^^^^^^^^^^^^

``make top-route`` on that global route, at 12 threads, ran 40 iterations
in 44 min 43 s and ended with 46 violations, all Metal5 shorts: 41 where
top routes cross the north edge of tile 3 (y 1,222 to 1,239 um, x 700 to
1,140 um, 12 of them with VSS at the tile's straps), and 5 beside tile 1's
south edge. Wire length 8.73 m, 320,072 vias.

::

    [INFO DRT-0199]   Number of violations = 46.
    Viol/Layer      Metal5
    Short               46
    [INFO GRT-0012] Found 876 antenna violations.
    [INFO GRT-0015] Inserted 1517 diodes.

The flow's antenna repair then put in 1,517 diodes and started the detailed
router again (23,690 violations in its first iteration). That second route
ended after 40 iterations with 54 violations, and the next antenna round
found 76 violations and put in 135 diodes. The third route ended with 61
violations, and its antenna round found 15 and put in 18 diodes. The
fourth round put in 2 more. The flow runs the detailed router again after
each round, up to five rounds, at about 25 minutes each at the top. The
stage ended after 2 h 07 min with no antenna violation and 75 Metal5
shorts (69 at tile 3's north edge, 6 beside tile 1's south edge, 40 of
them with VSS), and 8.67 m of wire. No route repair, finish or sign-off followed in this run.

What failed or was not run
--------------------------

- The top's detailed route with its antenna rounds ended only at the end
  of the run, so its route repair, finish, sign-off, power at three loads,
  flat timing, views and gate-level runs on the revised RTL were not run.
- The top's timing repair on its routed database was not run; the setup
  figures above rest on placement and global-route estimates.
- The root gates' enables cross the tile from the west strip to the
  clock pin on the east edge. Moving the gate beside its control, or the
  tile's clock pin to its west edge, is not yet tried.
- The earlier floorplans of the table read the tile's views of its
  second repair round, and the last one those of its third; the tile's pins
  and size are the same in both.

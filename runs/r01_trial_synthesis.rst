R01 Trial synthesis and the choice of ROWS
==========================================

The tile was synthesized on its own at three values of ``ROWS`` to set the
parameter that comes nearest the planned 18,000 cells. Yosys read the RTL
with ``read_slang``, ran ``synth``, mapped flops with ``dfflibmap`` and logic
with ``abc -D 8333`` to the slow 1.08 V Liberty, and ``stat`` counted the
cells (no scan, no buffering, no clock tree).

=====  ======  =====  ==========  =======================
ROWS   Cells   Flops  Area (um2)  Flops behind 43 gates
=====  ======  =====  ==========  =======================
12     34,708  3,250  512,119     98.6%
16     41,256  3,630  585,986     98.8%
20     46,554  4,061  644,454     98.9%
=====  ======  =====  ==========  =======================

At 16 rows the cluster units took 13.5k cells, selection 10.4k, threshold
10.4k, track-back 8.0k and vote 1.4k. Every value of ``ROWS`` is well above
the estimate, so ``ROWS`` is set to 12, the smallest that the specification
allows. The tile then stays under the 36,000 cells of its configuration with
about 1,300 cells of margin before placement buffering.

The top's own logic, with the tile as a black box, came to 17,223 cells,
4,072 flops and 94 clock gates after the feeder was changed to register
every pin. The sorter is 10,257 of those cells. A compare-exchange network
cut its cells by 26% but its area by only 7%, and missed 120 MHz by 2.4 ns in
a trial placement, so it was not taken.

What limits the count
---------------------

The planned figure counted a mask register per cell and little logic per
column. The implemented tile keeps no mask registers (the five superlayer
windows hold them), but the threshold compare costs about 17 cells for each
of the 384 plane cells, and the selection ranks all 32 columns against each
other in one stage. Both are the targets of any further area work.

R02 First tile placement
========================

The first placement of ``htf_tile`` ran at ``ROWS`` = 16, before the trial
synthesis set it to 12, with scan flops, clock gates, 5% OCV and 0.25 ns of
setup uncertainty at the slow corner, clocks ideal.

===================  ========  ========
Stage                WNS (ns)  TNS (ns)
===================  ========  ========
global placement     -1.14     -93.0
detailed placement   -1.13     -113.8
===================  ========  ========

All twenty worst endpoints are the third cluster stage
(``u_cluster/g_batch[*].g_slot[*].g_column.column_result``). The worst path::

    token[7]$_DFF_PN0_/Q          0.35
    buffer tree to u_cluster      1.86   (batch select, fanout of hundreds)
    fill of column c              3.97
    size count and saturation     7.90
    column_result[8]/D            8.86   required 7.74, slack -1.13

The batch token selects the columns for every unit, so its net is buffered
through five levels before the logic starts, and the third stage also counts
the cells of all four columns. The fix moves the count of the east and west
columns into the second stage and replicates the batch token per unit, with
no change of cycle at the tile's ports.

R23 The top on the present RTL and the tile of R22 (started)
============================================================

The top's readout was revised after its last layout (R17, RTL of R13, tile
of R14), and its shift mode now times ``scan_en``. R23 lays the top out
again from synthesis on the present RTL and R22's tile views, with the flow
of commit ``8367107`` (8 threads), beside other runs on fewer cores than
threads.

===================================  ===================================
Step (slow corner)                   R23
===================================  ===================================
Tree, after its repair               -0.13 ns (placement parasitics)
Global route, after its repair       -0.598 ns at 3 endpoints
Worst endpoint                       ``u_tile_control3/u_root_gate/u_cell/GATE``
Routing resources used               19.78%
Overflow                             0
===================================  ===================================

Both timing figures are the repair's own estimates. The global route's
repair found 274 slew and 1 fanout violations, resized 79 cells and added
193 buffers, then repaired setup at 40 endpoints (62 buffers, 62 resizes)
and hold at 552 (60 hold buffers). Its worst path ends at tile 3's root
gate enable, as in R16 (-0.649 ns at the same step), which R16's and R17's
repair rounds on the routed database closed.

The detailed route started at 15:53 and had not ended when this record
was written. No repair round, sign-off, flat timing or power has run on
this layout.

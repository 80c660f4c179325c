R04 Metal5 straps over the top's logic
======================================

The top's logic grid has Metal1 rails and TopMetal1 straps only, although
the architecture puts the top's grid on Metal5 and TopMetal1. This run
added horizontal Metal5 straps (1.6 um, 75.6 um pitch) placed on rails of
their own supply, with connections Metal1 to Metal5, Metal1 to TopMetal1 and
Metal5 to TopMetal1, and rebuilt the top's floorplan from the placed tile of
R03.

The grid step stopped::

    [WARNING PDN-0178] Remaining channel (1665.1200, 2823.4400) - (1812.9600, 2839.0000) on Metal1 for nets: VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Every remaining channel lies in the east strip between the tile column and
the notch (x from 1665 to 1813 um), where the Metal5 straps are cut by the
tiles' and SRAMs' blockages and pdngen could not bridge the rails that they
leave. The change was taken back, and the top stays on Metal1 and TopMetal1
for its logic. Next step: end the Metal5 straps at the strip's edges with
their own extent, or give the strip a grid region of its own, then check
static drop.

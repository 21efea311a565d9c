vault_pair: outline at 63% starting utilization
===============================================

The first placement started at 57.6% (4,461 um2 of cells, taps and macros in a
62.92 x 123.12 um core), below the specification's starting utilization of 63%. The height
stays where the macro columns put it (four macros at a 28.08 um pitch and a band of full rows
above them for the lane select), so the width was derived from the area instead:
4,461 um2 / 0.63 = 7,081 um2, or 57.51 um (1,065 sites) at 123.12 um. The die is now
58.59 x 124.2 um. The north pins then stand 20.1 a micron, one in 2.8 M3 tracks and one in
2.1 M5 tracks, so each keeps a free track beside it on its layer.

.. code-block:: text

   [INFO IFP-0102] Core area:                         7080.631 um^2
   2_floorplan: Design area 4461 um^2 63% utilization.
   3_place:     Design area 4610 um^2 65% utilization.
   pass: utilization 65.1% lies in 63..70%

==========================  ===============  ===============
figure                      64.0 um wide     58.59 um wide
==========================  ===============  ===============
core                        7,747 um2        7,081 um2
floorplan utilization       57.6%            63.0%
placed utilization          59.2%            65.1%
north pins per micron       18.0             20.1
==========================  ===============  ===============

The floorplan check now holds the placed utilization to 63..70%. Routing closed without
overflow or router violations at this width (see the route record). The top's row of
partitions is narrower by 5.4 um a partition, which the top's floorplan reads from the
partition's abstract. Not checked here: the top's own floorplan with the new outline.

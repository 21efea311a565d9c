xbar: first placement
=====================

The top was synthesized with the partition as a box, then floorplanned and placed at full size
with the core clock at 709 ps, and timed at the slow corner (SS, 0.63 V, 100 C) with the 5%
derates of the constraints (10% on the buffer macros), ideal clocks, placement parasitics and
the partition's slow timing view (``make xbar-place``, four threads, about four minutes). Scan
chains were not yet stitched at the top.

Synthesis gave 42,232 cells against the plan's 32,000 (11,130 flip-flops, 16 buffer macros and
8 partitions, 10,854 um2 of cells, SLVT 5.9%). Placed, cells, macros and partitions fill 51%
of the core less the notch (137,280 um2), with the partition abstract of 58.6 x 124.2 um; the
row pitch is 62.64 um with 4.05 um channels.

The first run left the spine's middle register bank to timing-driven placement, which pulled it
west toward the link units (mean x = 106 um, against the plan's 274), so its wires to u_pair7
ran about 420 um. A placement region of 90 x 40 um centred on x = 274 um, 8 um above the
partition row, moved the bank to the centre line:

================================  ==================  ==================  ==================
figure                            bank free           region 60 x 39 um   region 90 x 40 um
================================  ==================  ==================  ==================
CCLK worst slack                  -59.5 ps            -44.1 ps            -35.3 ps
CCLK total negative slack         -3,998 ps           -327 ps             -95 ps
LCLK0 worst slack                 -35.1 ps            +74.3 ps            +50.3 ps
VCLK worst slack                  +237.7 ps           +237.4 ps           +246.4 ps
RCLK worst slack                  +4,514 ps           +4,510 ps           +4,421 ps
global route overflow (tracks)    2,769               not recorded        566
die above 100% of capacity        0.1%                1.2%                0.0%
================================  ==================  ==================  ==================

Congestion
----------

Under the notch the band between the partition row (top at y = 133.4 um) and the notch
(y = 204.4 um) is 72.1 um tall and holds 2,628 M4 and M6 tracks. 1,130 nets cross the notch's
west edge below it, 43% of those tracks, so the spine past the notch is not the tightest point.
The router's tightest gcell is at (141.4, 134.5) um, where the spine's westward branch drops into
u_pair1's north pins, at 101% of what detailed routing can fill. Its overflow is spread over 546
gcell edges (M4 180, M2 150, M6 131), each with free tracks beside it.

Worst paths
-----------

Five CCLK endpoints miss. Two are spine pins of u_pair7, 250 um from the middle bank; with the
placement estimate of wire (the mean of all layers) they need 480 ps of buffered wire against the
partition's 108.9 ps pin setup. Three are the input buffer's header decode in ``link_read``, where
the macro's read data (240 ps with the derate) passes through the length decode and the pointer
adder before a register:

.. code-block:: text

   u_pair7/spine_data[905]                  553.2   588.5   -35.3 (VIOLATED)
   u_pair7/spine_data[397]                  554.0   585.1   -31.1 (VIOLATED)
   u_link0.u_read.header_pointer[4]/D       679.8   696.9   -17.1 (VIOLATED)
   u_link0.u_read.header_pointer[6]/D       678.1   686.8    -8.7 (VIOLATED)
   u_link0.u_read.header_pointer[7]/D       679.4   681.9    -2.5 (VIOLATED)

   u_link1.u_buffer.g_macro[0].u_macro/rdata_out[1]   239.8   239.8 v
   rebuffer1165/Y (BUFx3_ASAP7_75t_SL)                 33.2   273.0 v
   _062550_/CON (FAx1_ASAP7_75t_R)                      53.2   486.6 ^
   _062553_/CON (FAx1_ASAP7_75t_R)                      49.8   536.4 v
   u_link1.u_read.header_pointer[7]/D                          721.9 v   (first region, -44.1 ps)

The header decode needs a register at the macro's pins, a change of the RTL. The spine pins
are left to layer assignment on M6 and M7 after global routing.

Not run: clock tree, hold, scan stitching at the top, routing, and the shift mode.

Second placement: 56%, scan and the link read groups
----------------------------------------------------

The second placement starts at 55.9% on the 523.8 x 261.9 um die (``runs/xbar_floorplan.rst``),
with the resynthesized netlist (43,033 cells, 11,066 flops, 6,409 um2 of cells besides the
macros; the header decode fix of the link read side is in), the scan flops swapped and the eight
chains stitched after a first global placement. Timing is read at the slow corner with ideal
clocks.

The resynthesized header decode still runs from the header macro's read data (240 ps with the
macro's derate) through nine gates to ``header_pointer`` and ``request_dest``. Placed freely, the
read control stood 120 um east of the header macro's pins, which face west, and those paths
missed by up to 210 ps:

.. code-block:: text

   u_link0.u_buffer.g_macro[0].u_macro/rdata_out[1]   239.8   239.8 v
   max_length14395/Y (BUFx5_ASAP7_75t_R)               42.8   282.6 v    (eight such buffers)
   u_link0.u_read.header_pointer[5]$_DFFE_PP_/D               879.6 v    -209.9 (VIOLATED)

The header macro of links 2 and 3 now faces east, to the open rows, and each link's 158 read
control flops are held in the 28 um of rows that its header macro faces. The first attempt left
the groups empty, because the scan swap, which came after them, makes every flop anew; the swap
now comes first.

=====================================  ================  ================  ================
figure (slow corner, ideal clocks)     scan, free        groups empty      groups held
=====================================  ================  ================  ================
CCLK worst slack                       -209.9 ps         -136.7 ps         -38.0 ps
CCLK total negative slack              -17,736 ps        -2,939 ps         -480 ps
LCLK worst slack                       -51.8 ps          -31.2 ps          -76.9 ps
=====================================  ================  ================  ================

The LCLK0 miss is a full adder of the CRC check driving 5 fF with a 240 ps slew, which the
repair after the tree resizes. Later placements of the same floorplan, with the partitions
closed to the top's wires and estimates from the extraction rules, read CCLK between -3 and
-218 ps: the slack of the spine's long nets moves by that much with the thread count and the
order of repairs, and the tree stage's repair closes it on estimated wires (+0.3 to +10 ps).

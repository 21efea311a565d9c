xbar: floorplan at 56% starting utilization
===========================================

The first placement started at 51.1% on a 548 x 274 um die, against the 56% that the
specification gives for the top. The floorplan stage now derives the die from the synthesized
netlist (``flow/xbar/floorplan.tcl``). It counts the cells with the scan flops that replace the
plain ones (0.073 um2 more each), the sixteen buffer macros and the eight partitions at the
size of their current abstract, and takes the die as n x 0.54 um by n x 0.27 um, whole sites and
rows, with the notch of 30% of the width by 25% of the height. The n that comes nearest 56% is
970.

=====================================  ==================  ==================
figure                                 first placement     this floorplan
=====================================  ==================  ==================
die                                    548.0 x 274.0 um    523.8 x 261.9 um
notch                                  164.4 x 68.6 um     157.1 x 65.5 um
core less the notch                    137,280 um2         125,223 um2
cells (with scan flops)                7,374 um2           7,216 um2
buffer macros                          4,494 um2           4,494 um2
partitions (58.59 x 124.2 um)          58,215 um2          58,215 um2
starting utilization                   51.1%               55.9%
partition row pitch, channels          62.64, 4.05 um      62.64, 4.05 um
band above the row, under the notch    72.1 um             63.0 um
=====================================  ==================  ==================

The floorplan check (``make xbar-check``) now reads the floorplan for the starting utilization,
which must be 56% within half a point, and the placed layout for the rest. It takes the core's
own notch, which stands the core margin inside the die's, so its core is 1,000 um2 smaller than
before.

.. code-block:: text

   die: 523.80 x 261.90 um, 70016 um2 of cells, macros and partitions over 125223 um2 of core, 56.0%
   partition row: pitch 62.640 um, channels 4.050 um, from x 13.392 to 510.462, y 9.180 to 133.380
   pass: starting utilization 55.9% is 56% (within 0.5)

Other floorplan changes
-----------------------

Three changes to the floorplan followed from placement and global routing.

The scan swap now runs right after ``initialize_floorplan``. It makes every flop anew, so in the
first runs it came after the placement groups and left the spine's middle bank and the new link
groups empty. The middle bank then went west, as in the first placement.

Each link's header macro (beat bits 0 to 63) stands at the outer side of its link's four macros,
pins facing the open rows, and the read side's 158 control flops of each link are held in the
28 um of rows that those pins face. Placed on its own, ``u_link0.u_read`` stood 120 um east of
its header macro, and the length decode from the macro's read data to ``header_pointer`` missed
by 210 ps (eight buffers of wire). Held, the worst such path missed by 26 ps at placement.

The partition's abstract lists its own wires as obstructions, and the global router took the
gaps between them as room for the top's horizontal wires (7,000 to 19,000 tracks of overflow at
y = 120 to 133 um, inside the partitions, before its rip-up rounds). M1 to M6 are now closed over
each partition, M3 and M5 short of a 0.5 um band at the north and south edges where the pins
stand. The spine's middle bank grew from 40 to 80 um tall, because about 2,200 spine wires leave
it westward.

Sign-off's early run
--------------------

``signoff run signoff/xbar.toml --early build/xbar/placed.def --out build/signoff/xbar_early``
was run on the placed layout of the new floorplan (scan stitched, functional constraints that then
cut the lockup latches' paths with a false path):

.. code-block:: text

   PASS  placement    2 of 2 items passed
   FAIL  constrained  18 of 19 items passed
         fail crossings/func: LCLK0 to CCLK: no bound on the paths to u_pair0/scan_in[0], ...
   FAIL  sdc          33 of 34 items passed
         fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

The lockup latches' paths now keep the core period as a bound (``set_max_delay
-ignore_clock_latency`` and no hold check) in place of the false path. The scan outputs' budget
in functional mode needs an entry in the sign-off configuration. The early run was not repeated
on the last floorplan.

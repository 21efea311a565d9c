xbar: clock trees
=================

The clock stage (``flow/xbar/clock.tcl``) builds every functional tree from its clock mux: the
core clock to the top's 4,120 core flops and the eight partitions' ``cclk`` pins, each link clock
to its link's receive side, each vault clock through its strip's mux to the strip's 264 flops and
its partition's ``vclk`` pin, and the ring clock to the top's ring node and the eight ``rclk``
pins. SCLK reaches every tree through the muxes' second leg in shift mode and has no tree of its
own. The builder takes each partition's own latency from its timing view, so it lands the
partitions' registers among the top's. The buffer macros' clock pins are taken off before the
tree and hung on the register trees after it, each macro's gate where its macros lead their
registers by about 30 ps, with a BUFx12f at each macro. A partition whose registers land over
10 ps before the top's mean gets buffers in front of its pin; in the last run none did, and in an
earlier one each core-clock pin took one buffer (registers 27 to 53 ps early, then 10 to 15 ps
late). Timing was then repaired at SS and FF with the hold cells freed.

The flat latencies below come from ``scripts/xbar_clock_check.tcl`` (``make xbar-clock-check``
runs it on the final layout at SS and FF): every top register clock pin, and for each partition
pin its earliest and latest register from the partition's view at the pin's slew. They were read
on the tree stage's database with estimated wires, since no layout routed clean (see the route
record).

=============  ==========================  ==========================  ==============
clock          skew SS (limit)             insertion SS (limit)        skew FF
=============  ==========================  ==========================  ==============
CCLK (flat)    84.2 ps (120)               320.7 to 404.9 ps (650)     52.4 ps
LCLK0          8.5 ps (60)                 185.6 to 194.1 ps (380)     5.9 ps
VCLK0 (flat)   25.8 ps (60)                152.4 to 178.2 ps (380)     21.8 ps
VCLK7 (flat)   26.4 ps (60)                171.0 to 197.3 ps (380)     21.8 ps
RCLK (flat)    13.9 ps (60)                325.6 to 339.5 ps (380)     18.6 ps
=============  ==========================  ==========================  ==============

The check was seen to fail on a copy of the partition's slow view whose own tree is 200 ps later
(``make xbar-clock-check-catch``):

.. code-block:: text

   FAIL: CCLK SS skew 286.1 ps (limit 120), insertion 308.9 to 595.1 ps (limit 650), 4152 top pins, 8 partition pins
   FAIL: VCLK0 SS skew 214.4 ps (limit 60), insertion 166.1 to 380.5 ps (limit 380), 264 top pins, 1 partition pins
   expect-failure: caught, exit 1 with 'FAIL: CCLK' reported

After the tree and repair on estimated wires: setup +3.8 ps at SS, +156.4 ps at FF; hold +18.0 ps
at SS, +5.3 ps at FF, with 1,079 hold buffers (1.1% of the cell area in an earlier run of the same
stage) and 22.5% of the cells SLVT.

In shift mode all trees run from SCLK, and the check reads 332 ps of skew and 820 ps of insertion
across all registers (the core tree is 200 ps deeper than the link trees, and SCLK is a buffered
net from the notch to fourteen muxes). The specification sets no shift-mode tree target, and the
chains cross between trees only through lockup latches, so the check judges the functional mode
only. Shift-mode hold was not timed.

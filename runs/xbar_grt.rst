xbar: global route and the spine's congestion
=============================================

The global route stage (``flow/xbar/grt.tcl``) routes the tree stage's database on M2 to M7,
repairs setup, hold and the few nets over a limit on the routes' wires, routes what moved, and
keeps the best routing of up to four rounds. Every run below ended its first routing without
overflow. Each timing row is the slow corner, functional mode.

Cause
-----

The spine's 1,104 nets each drop into all eight partitions' north pins, 20 pins a micron along
each 58.6 um edge, and 2,200 more spine wires leave the middle bank westward. The first routing
of every run needed its rip-up rounds to clear over 600,000 tracks of overflow, and left 7 to 10%
of the die above what the router estimates detailed routing can fill, all of it in the lowest
20 um of the band over the partition row and at the middle bank's west side:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 618088 tracks on 32396 gcell edges, 32396 edges short of tracks.
   Total         14457581       2862795           19.80%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (236.0, 141.4) (238.3, 143.6) um: 135% of what detailed routing can fill; 9.6% of the die is above 100%.

The router clears that overflow by detours. A two-pin spine net from a repeater at (112, 135) um
to ``u_pair0/spine_data[468]`` at (60, 133) um, 54 um apart, took about 385 um of wire (285 um of
it on M7) and 52 fF, where the placement estimate had 29 fF. The spine's repeaters, sized on the
estimates, then miss by 200 to 450 ps, and a repair on one routing's wires is undone by the next:
each routing after a repair reroutes most nets and moves the worst slack by up to 300 ps.

Fixes tried
-----------

===================================================  ==========================  ===============
change (each on the one before, unless said)          first routing, WNS / TNS    die above 100%
===================================================  ==========================  ===============
spine nets held to M4 to M7                           -453 ps / -261.6 ns         7%
estimates from the extraction rules                   -293 ps / -48.9 ns          7.1%
partitions closed to the top on M1 to M6              -364 ps / -109.4 ns         7.4%
spine nets free of the layer limit                    -289 ps / -71.2 ns          9.8%
horizontal layers closed over the pin bands too       -230 ps / -71.3 ns          9.7%
spine nets bounded to 1.2 times their span            -287 ps / -65.6 ns          9.7%
setup repair on 1.8 times heavier wires (reverted)    -432 ps / -99.1 ns          n/a
no rows 12 um above the partition row (reverted)      overflow 101 after repair   10.3%
===================================================  ==========================  ===============

The repairs on the routes reached -10.8 ps (TNS -0.1 ns) in one run and -27.8 ps in another,
and -146 to -346 ps in others of the same scripts. A general repair of slews at this stage
buffered 32,000 to 38,800 nets into or over the partitions and left the die unroutable (GRT-0232),
so only the nets over a limit get a stronger driver (82 violators down to 8 in one pass).

The last run kept its first routing, since the one repair round routed with overflow:

.. code-block:: text

   5_1_grt corners:
   SS   setup wns   -302.1 tns       0.0  hold wns     17.6 tns       0.0
   FF   setup wns     91.5 tns       0.0  hold wns     -0.9 tns       0.0
   grt: round 1 left overflow (GRT-0232), repairs end

A placement of the same design on the first floorplan's 548 x 274 um die (51%, ``XBAR_UTILIZATION
=0.51``) left 7.4% of the die above 100% as well and reached -25.0 ps after three rounds; its
detailed route had 178,244 violations after two passes and was stopped. The die's size is not
what decides.

Not done
--------

The spine needs a structure that the router can follow: its 1,104 trunks stacked in the band,
one track each, with drops straight onto the pins, and repeaters placed along the trunks rather
than at the partitions' edge. That is a floorplan and repeater plan of its own (or a change of
the spine's width or of its middle bank, for the architecture), and was not tried.

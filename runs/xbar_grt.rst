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

Estimates against extraction, and the adjusted capacity (runs xbar_g1 and xbar_g2)
----------------------------------------------------------------------------------

The top's setup at global route did not foretell its routed setup. On a rebuild of run xbar_11's
scripts (the baseline below, ``make xbar`` on the signed-off partition, the same figures as
xbar_11), the first global route read -310.4 ps at SS, its three kept repair rounds added 8,498
setup buffers and 2,615 hold buffers to reach -82.1 ps, and the same netlist, extracted after
the detailed route, met setup by +38.3 ps. The first global route also exceeded its adjusted
capacity by 20,299 tracks on 18,171 gcell edges, all of which had free tracks.

Cause of the pessimism
~~~~~~~~~~~~~~~~~~~~~~

The session estimated every wire from the extraction rules, not from the kit's per-layer
values: the estimate hook ``flow_estimate_by_rules`` runs after the kit's ``setRC.tcl`` and takes
over the estimates. Both were compared with extraction on the baseline's routed database. The spine's
nets (13,364 nets from the spine's launch registers to the partitions' spine pins, through their
repeaters, 855 mm of wire) use every layer, and a least-squares fit of their extracted
resistance and capacitance to their routed length on each layer gives:

=====  ===========  ==================  ==================  ==================
layer  spine wire   extracted R, C      kit's setRC R, C    global routes
=====  ===========  ==================  ==================  ==================
M2     15.2%        45.1 ohm, 0.250 fF  46.2 ohm, 0.185 fF  14.8% of demand
M3     19.4%        33.0 ohm, 0.147 fF  36.3 ohm, 0.154 fF  21.1%
M4     19.9%        30.4 ohm, 0.257 fF  20.3 ohm, 0.189 fF  22.3%
M5     16.9%        22.0 ohm, 0.193 fF  19.3 ohm, 0.172 fF  13.6%
M6     16.2%        18.0 ohm, 0.252 fF  11.9 ohm, 0.176 fF  17.0%
M7     12.6%        15.6 ohm, 0.164 fF  12.5 ohm, 0.147 fF  11.3%
=====  ===========  ==================  ==================  ==================

(Values per micron. The extracted fit holds the vias and the couplings to ground.)

The estimate of one net is not the extraction of the same net, because the global route is not
the wire. The detailed route lifts the long spine nets onto M6 and M7 where their global routes
ran partly on M2 and M4 (``net33380``: global route 12.5 um on M2 and 22 um on M4, wire 33.7 um
on M6), and the first global route holds 1,811 mm of wire against the detailed route's 1,701 mm. The estimate
of a net's resistance therefore spreads from 0.73 to 1.47 times the extracted one (10th to 90th
percentile), and its capacitance from 0.93 to 1.18 times. Estimated on the global routes that
the detailed route followed, with the same netlist and placement, the spine's worst paths came
out as follows (data path from the launch clock pin to the partition's pin, SS):

=========================  ==========  ==========  ==================  ==================
endpoint                   extracted   from rules  extracted R and C   kit's layer values
=========================  ==========  ==========  ==================  ==================
u_pair7/spine_data[616]    436.3 ps    +16.6%      +21.7%              +6.2%
u_pair7/spine_data[242]    407.4 ps    +17.2%      +24.3%              +7.0%
u_pair7/spine_data[467]    446.8 ps    +16.9%      +17.5%              +3.6%
u_pair7/spine_data[35]     435.1 ps    +13.1%      +17.4%              +3.3%
u_pair7/spine_data[928]    439.9 ps    +16.8%      +19.0%              +4.9%
=========================  ==========  ==========  ==================  ==================

The extracted values, set per layer on global routes that run longer and lower than the wires,
count that excess twice. The kit's lower values happen to cancel it on this layout, and they
read the clock trees 25 to 40 ps late at the launch registers, much of which cancels at the
capture side. The
global route stage now estimates from the layers' values (``flow_estimate_by_layers`` in
``flow/xbar/grt.tcl``). Placement, the tree stage and the routed stages keep their estimates and
extraction as they were.

Cause of the overflow
~~~~~~~~~~~~~~~~~~~~~

The router already takes the supply straps, the partitions' obstructions and the notch off each
layer's capacity: beyond the 0.3 adjustment its derated resources fell a further 2.6% (M3) to
6.1% (M6), which is what the straps take in the database (M5 straps 2.9% of the die's area, M6
5.4%, M7 10.4%, with 0.2 to 0.6% in the grid's vias). The adjustments of 0.3 counted them a
second time. The baseline's first global route exceeded the adjusted capacity only on the
horizontal layers (M2 10,321 tracks, M4 5,625, M6 4,278). A global route of the baseline's
tree-stage database with the same settings (19,597 tracks over) puts 49% of the excess in the channels of the buffer-macro columns, 38% in the band 2.5 to 16 um above the
partition row, 9% in the partitions' pin band and 4% elsewhere. None of it was at the notch.

The adjustments are now 0.5 on M2, whose tracks the cells' pins take, and 0.1 on M3 to M7
(run xbar_g1). That run's detailed route left 99 violations after the routed repair, 79 of them
on M5 and M6 over the buffer macros, whose own grid puts M5 straps every 1.08 um, five times
the core's, with vias up to M6. Run xbar_g2 keeps 0.3 on M5 and M6 over the macros alone.

Results
~~~~~~~

Both runs are ``make xbar`` at four threads from the floorplan on, on the same partition as
the baseline. Setup and hold are the flow's own figures at each stage (SS for setup, the worse
of SS and FF for hold), the global-route figure being the kept routing's estimate and the others
extraction. Cells are the standard cells less taps and fillers.

==========================================  =================  =================  =================
figure                                      baseline           xbar_g1            xbar_g2
==========================================  =================  =================  =================
first global route over adjusted capacity   20,299 tracks      157 tracks         2,464 tracks
  on gcell edges                            18,171             155                1,856
first global route, setup SS (estimate)     -310.4 ps          -96.7 ps           -110.8 ps
setup buffers inserted at global route      8,498              0                  0
kept global route, setup SS (estimate)      -82.1 ps           +23.9 ps           +13.7 ps
detailed route, setup SS (extracted)        +38.3 ps           +43.1 ps           +24.0 ps
estimate less extraction, worst endpoint    -120.4 ps          -19.2 ps           -10.3 ps
routed repair, setup SS                     +39.4 ps           +2.9 ps            +24.3 ps
final, setup SS / FF                        +39.4 / +149.7 ps  +2.9 / +177.7 ps   +24.3 / +142.9 ps
final, hold SS / FF                         +24.6 / +11.9 ps   +26.5 / +12.0 ps   +25.8 / +12.0 ps
router violations, route / final            70 / 8             103 / 99           43 / 8
wire, detailed route                        1,701 mm           1,566 mm           1,579 mm
cells at global route / final               69,218 / 70,236    61,931 / 63,622    62,643 / 64,258
hold buffers, share of cell area            2.89%              3.62%              3.54%
SLVT share of cells                         30.00%             28.67%             26.09%
==========================================  =================  =================  =================

The repair at global route now closes setup by sizing alone (15,821 cells resized in xbar_g2,
4,979 of them to a faster threshold) where it added 8,498 buffers before.
On the routes that xbar_g2's detailed route followed, the estimate of the spine's worst paths
by extraction is now on the optimistic side:

=========================  ===============  ===============  ================
endpoint (xbar_g2)         data, extracted  data, estimate   setup, ext / est
=========================  ===============  ===============  ================
u_pair3/spine_data[957]    468.0 ps         393.5 ps (-16%)  +24.0 / +102.5 ps
u_pair0/spine_data[957]    502.6 ps         421.6 ps (-16%)  +25.6 / +103.1 ps
u_pair3/spine_data[616]    464.0 ps         409.1 ps (-12%)  +35.2 / +90.1 ps
u_pair3/spine_data[1012]   418.3 ps         390.9 ps (-7%)   +36.9 / +68.0 ps
u_pair3/spine_data[482]    408.3 ps         364.4 ps (-11%)  +41.0 / +90.6 ps
=========================  ===============  ===============  ================

The worst paths by estimate read 0 to 17% slow instead (mean +9% over the five worst), so
the bias is gone but each path still scatters by up to 16 to 19%, since the detailed route
moves nets between layers whose resistance differs threefold. The routed repair, which works on
extraction, is what closes the spine's last picoseconds.

Where the cells went
~~~~~~~~~~~~~~~~~~~~

Synthesis gave 42,450 standard cells (42,474 with the macros and partitions). Counted in the
routed databases by the name prefixes that each step gives its cells:

=================================================  ========  ========  ========
cells                                              baseline  xbar_g1   xbar_g2
=================================================  ========  ========  ========
synthesized logic and flops, kept                  39,826    39,828    39,126
logic rebuilt by setup repair (``remap``)          4,796     4,707     5,753
setup repeaters (``rebuffer``)                     14,882    7,849     7,759
  added at global route                            6,876     0         0
  of them on the spine's nets                      9,378     4,150     4,208
slew, load and length buffers                      1,906     2,007     2,443
port buffers                                       3,051     3,062     3,054
hold buffers                                       3,781     3,577     3,546
shift-mode delay cells                             784       1,346     1,354
clock tree (clock buffers, macro clock buffers)    1,204     1,246     1,218
limit buffers                                      6         0         5
total                                              70,236    63,622    64,258
=================================================  ========  ========  ========

The 8,724 taps and end caps come on top in every run. The scan flops replace the synthesized
flops one for one, and the 56 lockup latches and gates are counted with the logic.

Not done
~~~~~~~~

- The tree stage's setup repair still works on placement estimates from the rules and adds
  about 7,800 repeaters. Whether those read the spine too slowly as well was not checked.
- The first global route of xbar_g2 is not free of overflow. Its 2,464 tracks over the adjusted
  capacity are on the horizontal layers (M6 1,683, M2 420, M4 358), and the kept routing's
  congestion report puts 92% of them in the buffer-macro columns, where M6 keeps its 0.3. All
  have free tracks. Without it (xbar_g1) the excess falls to 157 tracks but
  the detailed route leaves 99 violations there. Routing the read data out of the macro columns
  on fewer M6 tracks, or a lighter macro grid, would be the next step. It was not tried.
- xbar_g1's final setup margin (+2.9 ps) came from delay cells that the shift-mode padding put on
  a vault credit input (``u_strip7.pair_credit[0]``, 111 ps of shift hold to mend), not from the
  spine. That input's shift-mode hold moves with the tree, so it was not traced further.
- Neither run was rebuilt on a changed partition, and neither had sign-off, flat timing, the
  scan flush or CI run on it.

Checks on xbar_g2
~~~~~~~~~~~~~~~~~

``make xbar`` ran its checks on the final layout: the floorplan checks, the clock checks at SS
and FF (CCLK skew 81.7 ps at SS in xbar_g1, every clock within its limits in both runs), the
hold-buffer share (3.54%, 5,170 cells) and the SLVT share (26.09%). The flow gate
(``scripts/flow_gate.sh xbar``) passes with the pending list as changed here:

.. code-block:: text

   pass     flow_xbar_final_setup               24.3
   pass     flow_xbar_final_hold                  12
   pass     flow_xbar_final_shift_hold_FF       10.2  2080 output ports left to sign-off
   pending  flow_xbar_grt_overflow              2464  pending at 2464
   pending  flow_xbar_eco_drc                      8  pending at 8
   flow gate xbar: 12 rows, 0 failed

The final setup margin at SS is +24.3 ps against the baseline's +39.4 ps, and the worst path is
now a spine path into ``u_pair3``, which the routed repair leaves as it is once it meets.

Two tops that differ only in the partition (runs xbar_17 and xbar_18)
--------------------------------------------------------------------

The top's scripts of the release (commit 509a21b, eight threads) were run twice, on the release
partition (vault_pair_12, run xbar_17) and on the partition of run vault_pair_w3, which has
another pad set, the older abstract with its merged pin band and its own timing views (run
xbar_18). Nothing else differed. Figures of each flow's final report:

=================================  ================  ================
figure                             xbar_17           xbar_18
=================================  ================  ================
setup at SS / FF (func)            +33.0 / +173.3    +51.2 / +168.4
hold at SS / FF (func)             +26.1 / +9.4      +26.3 / +10.2
cells                              62,868            62,469
hold cells, share of area          2.67%             2.87%
first global route, over capacity  3,531 tracks      3,285 tracks
router violations, final           0                 25
=================================  ================  ================

Both close functional setup at SS, and their cell counts lie within 400 of each other, where
xbar_12 and xbar_11 had differed by 7,155 cells and xbar_13 had missed setup by 20.7 ps. The 25
router violations of xbar_18 are the older abstract's pin band (record "vault_pair: pin
band"). Neither xbar_18 nor its partition was signed off or timed flat.

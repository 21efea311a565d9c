xbar: routing closure and first whole sign-off
==============================================

Run xbar_4 routed with 20,665 violations, 20,082 of them in the band over the partition row.
This record covers the runs that closed the route (xbar_5 to xbar_8), the sign-off runs on
xbar_8 and xbar_9 whose misses decided the last changes, and the whole sign-off of run xbar_10,
the top's current layout (``make xbar`` at its default six threads, on the partition's
sign-off build of ``runs/vault_pair_signoff.rst``). A fresh clone's CI run (all eleven steps
pass, 1,869 s) rebuilt xbar_10 at the same flow figures (setup +39.6 ps, hold +7.4 ps, 20,299
tracks over the adjusted capacity, 8 router violations) on the same partition (see below). The
shift-mode hold misses of xbar_10 were closed in run xbar_11 (``runs/xbar_shift_hold.rst``).

Congestion over the partition row
---------------------------------

Global routing ran at the full capacity of every layer (no layer adjustment), and its own
estimate already showed the problem: the tightest gcells asked for 119% of what detailed
routing can fill, and 8.3% of the die was over 100%. The router's forecast on xbar_4's placed
layout agreed with the result, about 22,000 violations. Placement at a density of 0.62 had
packed the lane registers and repeaters beside the partitions' north pins, where every
partition takes about 1,150 wires, 20 a micron.

The top's cells fill only about 15% of the free rows, so they can spread. The flow now places
at a density of 0.45 and gives global routing layer adjustments of 0.5 on M2 (half its tracks
go to the cells' pins), 0.3 on M3 to M6 and 0.2 on M7:

=====================================  =================  =================
figure                                 xbar_4             xbar_10
=====================================  =================  =================
tightest gcell, placement forecast     142%               107%
die over 100%, placement forecast      8.3%               0%
router violations, first route         20,665             70
router violations, final               20,665             8
wiring faults                          52                 0
=====================================  =================  =================

With the adjustments the global routes exceed the adjusted capacity on many gcell edges
(20,299 tracks on 18,171 edges in xbar_10's first route), all of which still have free tracks;
the flow gate counts this as overflow, and it is listed in ``signoff/pending``.

The 38 violations between the test pins and the notch, which the router takes as an
obstruction, went when those pins were made to end 0.1 um short of the notch's edges.

The remaining eight violations
------------------------------

One metal-spacing marker stands at each partition, at the same place: on M5 just east of the
pin ``spine_data[42]``, inside the partition's 0.54 um pin band, between the top's wire on that
pin and the partition's abstract:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_014696_ inst:u_pair0
       bbox = (24.9360, 133.2960) - (24.9720, 133.3800) on Layer M5

The routed repair's rounds and a further detailed route with these eight nets' wires taken up
left the same eight. Sign-off's DRC deck finds nothing there in the merged GDS. Checked
against an abstract written with the partition's real shapes in the band (bloat factor 1 in place of 10), the same routed top reads 96 such markers, twelve a
partition, so the band's real shapes crowd the top's access to the pins. The cure belongs to the
partition's pin band (its own M5 wires keep clear of the pin stubs) and was not made.
It was made later, in the partition's routing and abstract (runs vault_pair_10 and xbar_15,
record "vault_pair: pin band").

Spine timing
------------

Global-route timing of the spine did not foretell the routed timing. With the same scripts the
worst slack at global route came out at +3.5, -109.4 and -104.2 ps in three runs that differed
only in small netlist changes or the thread count, always on lane launch registers into
``u_pair3`` or ``u_pair0`` or on the east bank into ``u_pair7``. xbar_8's global routes read
-104.2 ps at SS, and its detailed routes, extracted, +44.0 ps.

Two floorplan changes were tried on the spine and not kept:

- A west spine bank of its own for ``u_pair0`` to ``u_pair3`` (an RTL change, reverted). Every
  western spine wire became two nets over the western partitions, and the placement forecast
  read 151% at the row, 7% of the die over 100%; global routing stopped with overflow (xbar_6).
- A fence holding the lane launch registers over the middle of the western partitions (xbar_7).
  The read data then crossed the buffer macros' columns down to the fence, the forecast read
  138% there with 3.8% of the die over 100%, and the detailed route was still at 2,508
  violations after five rounds when it was stopped.

Routed repair
-------------

The routed repair first counted 4,214 pins over limits where a plain report finds 30 slew
violations, since it also cured nets that neighbours might throw (the spine's nets over the
partitions among them). Its rounds added up to 3,756 buffers, lost some 220 ps of setup
(-175.0 ps) and were undone, until its routing time ran out. With those cures left out, the
first round mended every limit with 31 repeaters and 9 resized cells:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 43.897, total 0.000, hold slack 5.695, pins at or over limits 34.
   [INFO RCX-0911] Round 1 kept: setup slack 43.905, total 0.000, hold slack 6.183, pins at or over limits 0.

Scan clock
----------

The clock stage now balances SCLK across the fourteen clock muxes (see the specification's
clock section): the mean arrival of the registers behind each mux, the partitions' counted from
their views, came within 21 ps (729.9 to 751.3 ps at SS) with 95 buffers on the muxes' SCLK
legs on xbar_8.

Sign-off runs on xbar_8 and xbar_9
----------------------------------

The whole sign-off of xbar_8 (stopped once its timing and electrical checks had reported) passed
the function, logic, crossing, DRC and LVS checks and failed shift hold by 229 ps: the link
trees' registers received SCLK 340 ps before the core tree's, because later repairs had
rebuffered the untimed SCLK net and cloned a link mux after the balance. The clock stage now
keeps that wiring and the muxes. The run on xbar_9 still failed shift hold, by 220 ps into
``u_pair5``'s credit pins and by 168 ps at the vault flit outputs: the tree builder itself had
cloned the ``u_strip5`` mux (and two link muxes) before the balance, and only the original mux's
SCLK leg was delayed. It also broke the slew limit at 33 pins of the ``test_mode`` net, up to
413 ps at SS: case analysis holds ``test_mode`` and ``scan_en`` in both modes, so buffer_ports
left them out, and no repair buffers a net that a port drives. Both runs met functional setup
and hold at every corner.

.. code-block:: text

   fail hold/shift/SS: -0.22036 ns (at least 0), u_strip5.pair_credit[0]$_DFF_P_/QN to u_pair5/vault0_credit
   fail slew/func/SS: 33 pins over; worst u_core_reset_sync.u_bypass/B2 0.4132 ns (at most 0.32)

For xbar_10 the muxes are kept from the tree builder, and ``test_mode`` and ``scan_en`` get a
buffer at their ports and one repair with the case analysis lifted.

Flow figures of xbar_10
-----------------------

=====================================  ===============  ===============
figure                                 SS               FF
=====================================  ===============  ===============
setup slack, func (flow)               +39.6 ps         +149.9 ps
hold slack, func (flow)                +22.7 ps         +7.4 ps
CCLK skew, insertion (with views)      72.2, 480.0 ps   44.8, 307.1 ps
LCLK worst skew, insertion             19.4, 273.1 ps   12.0, 172.9 ps
VCLK worst skew, insertion             51.9, 237.9 ps   39.7, 152.2 ps
=====================================  ===============  ===============

The clock figures are the project's clock check (``make xbar-clock-check``), which counts each
partition's registers behind its pin from its timing view. The hold buffers are 4,162 cells,
2.45% of the cell area (limit 7%), and SLVT cells 30.30% of all (limit 35%). The scan flush
(``make scan-flush``) passed on all eight top chains of xbar_10 (16,572 shift cycles, no
mismatch), with the partition's four chains inside each; the shift balance brought the fourteen muxes' means within 24 ps
(709.5 to 733.7 ps at SS) on xbar_10.

Reproducibility
---------------

A clean build of the partition, as CI and ``make signoff`` make it, gives the signed-off layout
byte for byte: the fresh clone of the CI run and the clean checkout of the later ``make signoff``
both wrote the same ``6_final.def``, abstract and three timing views as the build that was signed
off (flow +5.3 ps setup, +7.9 ps hold). An earlier version of this record read +4.2 and +5.6 ps
for the clean build; those figures came from the flow gate's own test case, a synthetic build
that the gate is run on to see it fail, and not from the partition.

Whole sign-off of xbar_10
-------------------------

``signoff run signoff/xbar.toml -j 8 --record`` had reported these when this record was written;
routing, clocks, sdc, constrained, exceptions and levels had not:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3308 s
   FAIL  slack        33 of 36 items passed, 3310 s
           fail hold/shift/SS: -0.097332 ns (at least 0), rrst_n to u_ring_reset_sync.stage1_n$_DFF_P_/D; 78 of 32272 endpoints miss
           fail hold/shift/FF: -0.067405 ns (at least 0), u_link1.u_link_handshake.run$_SDFFE_PP0P_/QN to u_link1.u_core_handshake.u_run_sync.stage1$_DFF_P_/D; 121 of 32272 endpoints miss
   PASS  drc          3 of 3 items passed, 3124 s
   PASS  ir           2 of 2 items passed, 3958 s

Lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings,
placement, macros, grid, power, corners and parasitics passed too. Functional setup and hold
pass at every corner. The shift-hold misses are held input pins (minimum delay 0 at the SCLK
mean) into reset synchronizers and the synchronizers between trees, which the flow leaves
unrepaired since it repairs hold in the functional mode only. The next fix is the partition's:
one delay cell at each such synchronizer input in the routed repair stage. The DRC deck ran on
287 of the die's 1,431 windows.

Flat timing (``make flat-timing`` on xbar_10, the top extracted by the run) meets functional
setup (+31.4 ps at SS) and hold (+6.0 ps at FF) and misses shift hold by 90.6 ps at SS, the same
paths. ``runs/flat_timing.rst`` still holds the earlier run's record.

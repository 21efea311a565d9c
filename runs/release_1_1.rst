Release 1.1
===========

Release 1.0 (record "Release 1.0") left the top with two sign-off misses, which the route stage
then mended (runs xbar_22 and xbar_23). A whole sign-off of xbar_23 passed those two checks and
missed slack by 0.5 ps (functional setup at SS) and 0.2 ps (shift-mode hold at FF), one endpoint
each, and flat timing missed the same shift path by 0.2 ps. This record finds the cause of those
last misses, mends them (run xbar_24), and holds the release run of the commit that builds it.

Sign-off's extraction against the flow's
----------------------------------------

The flow's own timer read the two missed paths of xbar_23 at +7.1 ps (setup) and +15.0 ps (shift
hold), so the gap was in the reading, not in the layout. Both paths were timed in the router's
timer on xbar_23's final layout, once with the flow's extraction and once with the parasitics
that sign-off had written for the same layout (its ``parasitics`` folder), with the same
constraints and one corner loaded:

=======================================================  ===========  ==============  =========
path                                                      flow's       sign-off's      sign-off
                                                          extraction   parasitics      itself
=======================================================  ===========  ==============  =========
shift hold FF, ``u_link0.u_receive.visible_gray[4]`` to   +14.9 ps     +0.1 ps         -0.2 ps
``u_link0.u_read.u_visible_sync.stage1[4]``
setup SS, ``u_spine.g_lane[2].u_lane.out_data[75]`` to    +7.1 ps      -0.4 ps         -0.5 ps
``u_pair7/spine_data[587]``
=======================================================  ===========  ==============  =========

On sign-off's parasitics the router's timer reads what sign-off reads, within 0.3 ps, so the
offset is the extraction's. The two extractions share the rules file and the cut resistances
(the kit's values, 17.2 ohm on V1 to V3 down to 6.3 ohm on V8); switching the flow's extraction
between its modes (full, exact, with a process corner defined) changed nothing at this path.
Stage by stage, the shift path's capture clock (the CCLK tree, reached through the core's clock
mux) arrives 10.4 ps later on sign-off's parasitics and the launch clock (the LCLK0 tree) 3.9 ps
earlier; the common part of the two trees ends a few buffers after the ``sclk`` port, so about
670 ps of clock path is not shared and carries the difference of the two extractions.

Over every endpoint under 40 ps in the flow's reading (xbar_23, the difference is the flow's
slack less the slack on sign-off's parasitics):

=================================  ==========  ===========  ==========  ===========  ==========
endpoints                          count       largest      99th pct.   mean         smallest
=================================  ==========  ===========  ==========  ===========  ==========
shift hold FF, crossings' first    62          17.3 ps      -           -            -9.3 ps
stages (``*_sync.stage1*``, D)
shift hold FF, all others          13,967      9.9 ps       3.4 ps      0.7 ps       -
setup SS, func                     130         7.5 ps       7.1 ps      -1.3 ps      -11.0 ps
=================================  ==========  ===========  ==========  ===========  ==========

The crossings' first stages are the endpoints whose launch and capture registers sit on
different trees in the shift mode (the functional clocks' trees, each behind its clock mux);
the others of the largest differences are of the same kind (the link buffer's register-file
read addresses, 9.9 ps, and the ring node's snapshot registers, 8.2 ps). The routed repair's
setup margin of 2 ps and its shift-hold target of 12 ps were set before this was measured.

Run xbar_24: margins from the measured offsets
----------------------------------------------

Commit 7643cab changes the routed repair (``flow/xbar/eco.tcl``) and nothing before it:

- setup margin 10 ps (was 2), over the 7.5 ps measured;
- shift-hold target 25 ps at the crossings' first stages (``*_sync.stage1*``), over the 17.3 ps
  measured, and 12 ps at every other register pin as before (``shift_pad`` in
  ``flow/lib/shift_pad.tcl`` now takes a target for each pattern);
- the shift-hold tables list endpoints under 30 ps (was 20), so that the 25 ps target sees its
  endpoints.

The partition's repair stage reran on the changed script and wrote the same layout, so the
top's stages before the routed repair are xbar_23's (and xbar_20's up to global routing).

==========================================  =============  =============
flow, final layout                          xbar_23        xbar_24
==========================================  =============  =============
setup SS                                    +6.8 ps        +13.5 ps
hold FF (func)                              +6.0 ps        +6.0 ps
delay cells on shift-hold endpoints         259 pins       326 pins, 364 cells
hold buffers, share of cell area            2.20%          2.25%
SLVT share of cells                         29.60%         29.56%
cell area                                   72,857 um2     72,863 um2
shift window, least margin SS / TT / FF     32.4 / 29.1 /  32.2 / 28.9 /
                                            25.6 ps        25.4 ps
==========================================  =============  =============

``signoff run signoff/xbar.toml --only slack,electrical,crossings -j 8`` on xbar_24 (build of
commit 7643cab, not a clean clone) passed all three, and failed only on the pending row
``xbar:slack``, under which nothing failed any more:

=======================================  =============  =============
sign-off, worst slack                    xbar_23        xbar_24
=======================================  =============  =============
setup, func, SS                          -0.5 ps        +9.0 ps
hold, func, FF                           +2.8 ps        +3.45 ps
hold, shift, FF                          -0.2 ps        +9.5 ps
crossing ``u_link0 visible_gray[4]``,    -0.2 ps        +21.9 ps
shift hold FF
=======================================  =============  =============

Timed again on both extractions, xbar_24 shows the same offsets (crossings' first stages up to
17.2 ps, other shift endpoints up to 10.6 ps, setup up to 7.3 ps), now inside the margins.

The release run
---------------

A clean clone of commit 6a35021 (the commit after 7643cab, which changes only
``signoff/pending``), with an empty build folder, ran ``make signoff SIGNOFF_FLAGS="-j 8
--record"`` on 2026-12-25, then ``make handoff`` and the three read-back checks of the views. It
built both levels from RTL: the partition's final DEF has the checksum of run vault_pair_12, and
the top's that of run xbar_24. The run took 2 h 10 min (partition layout 1 min and sign-off 18
min, top layout 7 min and sign-off 93 min, own checks 11 min)::

   SIGNOFF PASS vault_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   16 passed, 0 failed

Both levels are signed off, and every own check passes:

=========================  ==================================================================
own check                  result
=========================  ==================================================================
four-state                 pass
scan-flush                 pass (4 partition chains, 8 top chains)
check-floorplan            pass
vault_pair-clock-check     pass
vault_pair-hold-share      pass (4.64%)
vault_pair-slvt-share      pass (29.13%)
xbar-clock-check           pass
xbar-hold-share            pass (2.25%)
xbar-slvt-share            pass (29.56%)
xbar-shift-check           pass
xbar-shift-window          pass (least margin 32.2, 28.9 and 25.4 ps at SS, TT and FF)
flat-timing                pass
=========================  ==================================================================

Sign-off's worst slack (ps):

==================  ==================================  ==================================
check               vault_pair (SS / TT / FF)           xbar (SS / TT / FF)
==================  ==================================  ==================================
setup, func         +4.3 / +46.4 / +71.6                +9.0 / +144.2 / +173.7
hold, func          +22.7 / +13.8 / +7.9                +25.3 / +12.2 / +3.45
hold, shift         +13.2 / +3.3 / +3.6                 +25.9 / +16.9 / +9.5
==================  ==================================  ==================================

The top's worst setup endpoint is ``u_pair7/spine_data[868]`` (from
``u_spine.g_lane[3].u_lane.out_data[100]``) at SS, and the scan outputs ``scan_out[3]`` at TT
and ``scan_out[5]`` at FF, which the functional mode times too. An earlier version of this
record gave +150.7 and +197.4 ps at TT and FF: those are the worst register endpoint of the same
run (``u_link0.u_read.request_dest[6]``), read with the output checks left out, and no run gave
them as its worst slack. Its worst functional hold the input
``link0_data[171]`` at FF, and its worst shift hold ``u_ring_node.held[18]`` at FF. The CCLK
port registers of the top lie within 15.5 ps of CCLK's mean (limit 35.45 ps); static IR drop is
1.75% on VDD at the top and 0.58% in the partition; power at TT on the workload run is 403.9 mW
at the top and 26.2 mW a partition.

Flat timing, worst slack in ps (``build/flat/summary.txt``), flat and at each level's endpoints
beside each level's own sign-off figure:

======  ======  ======  =======  ========  =======  =========  ========
mode    corner  check   flat     top ends  own top  pair ends  own pair
======  ======  ======  =======  ========  =======  =========  ========
func    SS      setup   9.0      48.4      9.0      9.0        4.3
func    SS      hold    22.7     25.3      25.3     22.7       22.7
func    FF      hold    3.5      3.5       3.4      7.9        7.9
shift   SS      hold    22.7     25.9      25.9     22.7       13.2
shift   TT      hold    13.8     16.9      16.9     13.8       3.3
shift   FF      hold    7.9      9.5       9.5      7.9        3.6
======  ======  ======  =======  ========  =======  =========  ========

``runs/signoff.csv`` holds the figures that this run recorded. Against release 1.0's run the
top's setup rose from +0.8 to +9.0 ps and its shift hold at FF from +5.3 to +9.5 ps; cell area
rose by 4.0 um2 (9,895.7 to 9,899.7 um2), and wire length fell by 0.9%.

Hand-off views
--------------

``make handoff`` built every view of both levels (1 min 52 s). The read-back checks:

- ``make handoff-check-partition``: the top timed on the partition's hand-off abstract and views
  gives the top's routed figures within 0.05 ps at both corners: pass.
- ``make handoff-check-view HANDOFF_CORNER=FF``: 6,470 port checks within 12 ps, 14 reset ports
  timed apart: pass.
- ``make handoff-check-view`` (SS): fail on one port check, ``link3_data[243]`` setup, 227.8 ps
  on the layout and 215.2 ps through the view, 12.5 ps apart, with the view pessimistic; every
  other port check is within 12 ps (``link*_data`` hold reads up to 10.8 ps better through the
  view, at ``link2_data[55]``). This is the modelling limit that release 1.0 met at
  ``link3_data[82]`` (12.1 ps): the view takes each input pin's wire as one capacitance. It
  stays in ``signoff/pending`` as ``handoff_view``.

The layout picture in the README (``doc/img/xbar_route.png``) was redrawn from the release top,
run xbar_24 (``make doc/img/xbar_route.png``); the placement picture is unchanged, since
xbar_24's placement is xbar_20's.

Release bars
------------

After the recording run, with its ``runs/signoff.csv`` in the clone, each level ran
``signoff run signoff/<level>.toml --release`` in a folder of its own (``--out``), one after the
other:

- ``vault_pair`` (``-j 6``, 22 min 53 s)::

     SIGNOFF PASS vault_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Its record check compared the 18 recorded figures with this run's and passed.
- ``xbar`` (``-j 8``, 92 min 25 s)::

     SIGNOFF PASS xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its record check compared the 18 recorded figures with this run's and passed.

CI (``.ci/run`` with an empty environment and ``HOME=/nonexistent_home``) passed all eleven
steps on a fresh clone of 6a35021 in 1,502 s. The commits after 6a35021 change only documents.

What stays open
---------------

``signoff/pending`` holds two rows of the project's own, and no sign-off row:

- ``flow_xbar_grt_overflow``: the top's first global route is 3,614 tracks over its adjusted
  capacity on 2,791 gcell edges (xbar_24 shares every stage up to global routing with xbar_20);
  detailed routing closes with no violation. Three settings were tried (record "xbar: global
  route and the spine's congestion"); none was tried in this record.
- ``handoff_view``: the top's slow view reads one port check 12.5 ps from the layout, on the
  safe side.

The top's release-bar run, every check line as printed (excerpt of its log)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 61 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        29 of 29 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 658 s
   PASS  rtl          7 of 7 items passed, 670 s
   PASS  placement    4 of 4 items passed, 717 s
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  grid         7 of 7 items passed, 1417 s
   PASS  crossings    9 of 9 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  lvs          7 of 7 items passed, 1684 s
   PASS  macros       11 of 11 items passed, 2312 s
   PASS  power        17 of 17 items passed, 2610 s
   PASS  drc          3 of 3 items passed, 2662 s
   PASS  electrical   13 of 13 items passed, 2799 s
   PASS  parasitics   3 of 3 items passed, 2801 s
   PASS  slack        36 of 36 items passed, 2802 s
   PASS  corners      11 of 11 items passed, 2802 s
   PASS  clocks       49 of 49 items passed, 5048 s
   PASS  constrained  19 of 19 items passed, 5048 s
   PASS  exceptions   3 of 3 items passed, 5049 s
   PASS  sdc          34 of 34 items passed, 5050 s
   PASS  ir           2 of 2 items passed, 5232 s
   PASS  routing      6 of 6 items passed, 5528 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

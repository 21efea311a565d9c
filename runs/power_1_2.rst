Power recovery for release 1.2
==============================

Record "Power at release 1.1" found the top's logic power in the spine's repeaters (21.7 mW of
66.8 mW), in registers clocked without new data, and its leakage at SS in SLVT cells (93%). This
record follows each idea from the breakdown to a layout and keeps what paid: threshold recovery
on the routed layout of both levels, the east bank's gate on the eastern destination bits, clock
gates on the link read side's request and stream registers, and rounds for any gain in the top's
routed repair. The launch register split into a west and an east copy, the idea with the largest
estimate, did not route, and the LVT clock trees were taken back. The figures below come from
the flow's reports, from sign-off's checks run alone (``signoff run ... --only``) or whole, and
from the own checks; the release run of the result, with both levels signed off, is in record
"Release 1.2".

Threshold recovery
------------------

Stage ``5_4_leakage`` of each level (``flow/lib/vt_recover.tcl``) raises a cell from SLVT to LVT
or from LVT to RVT where the worst setup slack at its outputs is at least the margin plus a step,
in steps of 100, 60, 40, 25 and 15 ps, on the routed layout with the flow's extraction at SS and
FF. After each step every raised cell on a path that ends under 12 ps of setup or 6 ps of hold, or
on a net of such a path, goes back to its first threshold for good. The swaps keep the footprint
and the pins, so no wire changes. The clock network, the registers of the shift-hold tables and
the synchronizers keep their threshold, since the session times the functional mode alone.

The first versions read slack too early and compared the timer's names with the database's,
whose escapes differ; a raised flop on a long spine net then lost 77 ps (SLVT to RVT) and stayed
raised, and the top ended at -22.2 and -11.6 ps. Timing afresh before each read and looking up
the database's own name ended both.

A single flop can lose over 70 ps from SLVT to RVT (``u_spine.g_lane[1].u_lane.out_data[10]``
at 18 fF), so the steps only choose candidates and the take-back decides. A finer last step
(10 and 5 ps) left the partition at 643.9 uW against 592.6 uW, because cells taken back early
stay frozen.

The setup margin of 12 ps is 2 ps over the top's routed repair, since the recovery brings many
more paths up to it, and the sign-off extraction read setup up to 7.5 ps worse than the flow's
on release 1.1's layout (record "Release 1.1").

=====================================  ================  ===============  ================
logic leakage at SS (cells' Liberty)   release 1.1       release 1.2 run  change
=====================================  ================  ===============  ================
top (run xbar_34)                      3,345.3 uW        1,340.1 uW       -59.9%
partition (run vault_pair_15)          754.2 uW          609.7 uW         -19.2%
SLVT share of cells, top               29.56%            8.82%
SLVT share of cells, partition         29.13%            21.00%
=====================================  ================  ===============  ================

The partition closes its own setup at +2.9 ps at SS, and most of its SLVT cells lie on paths
within 27 ps of that. At a margin of 6 ps it reached 592.6 uW (-21.4%), still short of the
target of 565.6 uW.

LVT clock trees (taken back)
----------------------------

The clock trees of both levels were built in LVT (commit 9ce9624): the partition's logic leakage
fell to 555.7 uW (-26.3%, run vault_pair_14) and the top's to 904.7 to 998.1 uW. The partition
brings its vault tree to its core tree's depth for the shift mode, so its vault registers moved
about 25 ps further behind its pin, and the top's vault clocks, whose skew at SS was 52.8 ps at
release 1.1 against the target of 60 ps, came out at 55.9 to 58.3 ps on run xbar_26 and at
89.5 ps (VCLK0) on run xbar_31. Buffers in front of the top's vault branches (xbar_32) left
96.2 ps, and RVT buffers in the top's vault trees (xbar_33) grew the shift window's padding of
``u_pair0/vclk`` to 101.3 ps where its window left 82.8 ps, which stopped the routed repair. The
trees are SLVT again (commit aa511be).

The spine
---------

Each link's read side launched its lanes from one register, which fed the western partitions
directly and the east bank in the middle of the die; every beat drove the launch register's
wires to the west and to the bank and, through the bank, the wires to ``u_pair4`` to
``u_pair7``. The first idea split the launch register into a west and an east copy, each loaded
only with beats for its half (1,024 flip-flops more at the top). The simulator's comparison with
release 1.1 halved the toggles of both halves, and record "Power at release 1.1" estimated 10.4
mW. It did not route:

=======  ================================================  =========================================
run      placement of the copies                           first global route
=======  ================================================  =========================================
xbar_28  left to the placer                                -509.7 ps (``lane_west_data`` to
                                                           ``u_pair0``); the read data registers of
                                                           links 0 and 1 moved 130 um east
xbar_29  east copies in the east bank's region             -477.8 ps (bank to ``u_pair7``); -374.7 ps
                                                           after detailed routing
xbar_30  also read data and west copies under the link     overflow of 141,420 tracks; the route
         macros                                            stopped (GRT-0116)
=======  ================================================  =========================================

Links 0 and 1 stand at the die's west edge, and every wire from them to the east passes between
the partition row and the macros of links 2 and 3 (the router counted 2,896 tracks across
x = 120 um for 4,143 nets on run xbar_30). One launch register carries each beat's data across
that band once; two copies carry it twice, once to ``u_pair2`` and ``u_pair3`` and once to the
bank. The copies were taken out (commit 7183de9), and only the east bank's gate changed: it
opens when the lane carries a destination bit of ``u_pair4`` to ``u_pair7``. The bank's outputs
then toggle 961,943 times in the ``workload`` run against 1,907,042 (``make spine-compare``).
With one launch register the first global route of the top came out at -91 to -152 ps, against
-216 ps for release 1.1's top.

The link read side's request and stream registers (188 flip-flops) sit behind clock gates on
the header leaving the buffer and on a request to a port. ``make equivalence-gates`` proves them
equal to the commit before them (32 s), and ``make spine-compare`` finds every port equal to
release 1.1's at every clock edge in all twelve bench runs.

Routed repair
-------------

The partition's threshold recovery changed the top's placement, and the spine's nets into
``u_pair7`` stood at -108.9 ps after detailed routing (run xbar_25). The routed repair ended after
one round at -95.4 ps, because setup was too far from its target for new wires to pay. With
rounds for any gain (commit ba340e5) the same layout reached +11.4 ps in nine rounds (run
xbar_27), with no router violation.

Result
------

Run xbar_34 (commit aa511be) and vault_pair_15, SLVT trees, one launch register:

============================  ==========================  ==========================
stage, SS setup / hold (ps)   vault_pair_15               xbar_34
============================  ==========================  ==========================
first global route                                        -152.2 / +14.8
routed                                                    +30.2 / +15.5
routed repair                 +2.9 / +22.7                +30.3 / +23.2
threshold recovery, final     +2.9 / +22.7                +12.1 / +22.9
============================  ==========================  ==========================

Sign-off's power check alone (``signoff run ... --only power``) on these layouts, the same
``workload`` run and activity rules as record "Power at release 1.1", and the breakdown of
``make power-breakdown``:

=========================================  ===========  ===========  ========
figure at TT, workload run                 release 1.1  release 1.2  change
                                                        runs
=========================================  ===========  ===========  ========
top, its own instances                     162.3 mW     152.0 mW     -6.3%
top, logic (instances less SRAM views)     66.8 mW      56.5 mW      -15.5%
- spine repeaters (four lanes)             21.7 mW      13.9 mW
- data buffers and delay cells             26.7 mW      17.4 mW
- registers and latches                    17.8 mW      16.7 mW
- clock-tree buffers and muxes             11.0 mW      10.9 mW
partition, its own instances               16.6 mW      16.5 mW
partition, logic                           5.97 mW      5.90 mW      -1.1%
partition, sign-off's total                26.2 mW      26.1 mW
crossbar in all (top instances, adders     403.9 mW     393.1 mW     -2.7%
and eight partitions)
=========================================  ===========  ===========  ========

The top's check run alone counted no partition power (``power_mw`` 184.0 mW), since the
partition had no whole sign-off of its own; the total above adds the partition's own check, as
a whole run does, and ``make power-breakdown`` fails on that difference, as it must. Each lane
still carries a beat in 60.6% of core cycles, and the east bank now loads in 30.0 to 30.9% of
them, against 60.7%. ``make power-targets`` on these runs:

::

   power-targets: top logic power at TT, workload: 56.466 mW, release 1.1 66.817 mW, bound 53.454 mW (-20%), change -15.5%: FAIL
   power-targets: partition logic power at TT, workload: 5.898 mW, release 1.1 5.966 mW, bound 5.966 mW (+0%), change -1.1%: pass
   power-targets: top logic leakage at SS: 1340.085 uW, release 1.1 3345.260 uW, bound 2508.945 uW (-25%), change -59.9%: pass
   power-targets: partition logic leakage at SS: 609.663 uW, release 1.1 754.170 uW, bound 565.627 uW (-25%), change -19.2%: FAIL

Sign-off's slack, clock and electrical checks alone pass on vault_pair_15: setup +4.1 ps and
hold +3.6 ps, the worst of both modes and all corners. On xbar_34 sign-off's slack check alone
passes, and its electrical check fails:

=======================  ==============  ==============
sign-off, xbar_34         release 1.1     xbar_34
=======================  ==============  ==============
setup, func, SS / TT     +9.0 / +144.2   +12.2 / +125.8
hold, func, FF           +3.45           +9.5
hold, shift, FF          +9.5            +2.2
=======================  ==============  ==============

::

   fail slew/func/SS: 9 pins over; worst _051444_/Y 0.3788 ns (at most 0.32), _074937_/A3 0.342 ns (at most 0.32)

Drivers that the recovery had raised from SLVT gave slower edges on long nets. The take-back now
also returns every raised cell at a pin over its slew or capacitance limit, or driving such a pin
(run xbar_35, the same layout through stage ``5_3_eco``): the flow's electrical report of the
final layout lists no pin, the setup at SS stays +12.1 ps and the logic leakage at SS is
1,342.8 uW. Sign-off's checks were not run again on xbar_35 before this record's last commit.

A whole sign-off of vault_pair_15 (``signoff run signoff/vault_pair.toml -j 4``, 31 min) gave
SIGNOFF PASS with 29 checks:

===================  ==============================  ==============================
vault_pair           release 1.1 (SS / TT / FF)      vault_pair_15 (SS / TT / FF)
===================  ==============================  ==============================
setup, func          +4.3 / +46.4 / +71.6 ps         +4.1 / +46.5 / +71.6 ps
hold, func           +22.7 / +13.8 / +7.9 ps         +22.5 / +13.6 / +7.8 ps
hold, shift          +13.2 / +3.3 / +3.6 ps          +14.2 / +4.0 / +3.6 ps
static IR drop       0.58%                           0.58%
power at TT          26.2 mW                         26.1 mW
===================  ==============================  ==============================


The vault pins' shift-window pad
--------------------------------

On xbar_34 the shift-window pad of the routed repair put one BUFx4 (38.9 to 43.8 ps at SS) at
``u_pair1/vclk``, whose vault-to-core spread in the shift mode was 141.4 ps against a window of
140 ps at SS. The buffer delayed the functional vault clock as well, and VCLK1's skew at SS came
to 84.7 ps against 60 ps, where every other vault clock stood at 52.8 ps. Release 1.1's top
needed no pad at a vault pin. A vault pin's pad now goes on its vault mux's SCLK leg, which only
the shift mode passes (commit ffbd721), with a BUFx2 of SLVT whose delay is taken from the cell.
The leg also delays the top's vault registers in the shift mode, so the pad runs ahead of the
shift-hold pads, which raise their targets at that strip's registers by the leg's late delay
(15.4 ps at SS): 544 register pins took delay cells, against 282 on xbar_34.

Run xbar_36 (the routed top of xbar_34, repaired again):

==========================================  ==================  ==================
own check, final layout                      xbar_34 / xbar_35   xbar_36
==========================================  ==================  ==================
VCLK1 skew at SS                             84.7 ps (FAIL)      52.8 ps
shift window, least margin (SS / TT / FF)    -                   12.4 / 20.4 / 24.2 ps
shift hold at registers (SS / TT / FF)       +22.9 / +17.5 /     +23.1 / +17.5 /
                                             +11.5 ps            +11.5 ps
hold buffers, share of cell area             2.24%               2.40%
setup at SS (flow)                           +12.1 ps            +12.1 ps
logic leakage at SS                          1,342.8 uW          1,351.9 uW
==========================================  ==================  ==================

Every own check of the top's final layout passes on xbar_36 (clock, shift hold, shift window,
SLVT and hold-buffer shares). Its sign-off and power were not run.

Whole sign-off of xbar_35
-------------------------

``signoff run signoff/xbar.toml -j 8`` on run xbar_35 (commit 8261062, the routed top before the
vault pad's move to the SCLK leg), beside CI and after the partition's whole sign-off: every
check passed (lock, design, bench,
coverage, mutants, gate-level simulation, equivalence, RTL, structure, crossings, placement,
macros, grid, DRC, LVS, parasitics, corners, slack, electrical, power, clocks, constraints,
exceptions, SDC) except the static IR drop:

::

   FAIL  ir           1 of 2 items passed, 5209 s
           fail drop/VDD: 2.0861 % (at most 2), 14.6 mV at macro_clock_720148 (78.786, 258.93)

Release 1.1's top dropped 1.75% on VDD. The worst point is a buffer macro's clock driver at the
die's north edge between the link columns; its cause was not looked into. The run ended in
90 min 42 s with SIGNOFF FAIL, 28 checks passed (routing, levels and goals among the last) and
two failed, the IR drop and the record check, which holds a run to the figures that release
1.1's run recorded in ``runs/signoff.csv``:

::

   fail cell_area_um2: 9620, recorded as 9899.6 (within 198)
   fail power_mw: 393.12, recorded as 403.94 (within 8.08)
   fail wire_length_um: 1.5854e+06, recorded as 1.6232e+06 (within 3.25e+04)

Sign-off's power of the crossbar is 393.1 mW, as the breakdown's sum above. Setup slack is
+12.2 ps and hold slack +2.2 ps, the worst of both modes and all corners.

The static drop at the row ends beside the buffer macros
--------------------------------------------------------

On xbar_35 the worst point of the VDD map (``build/signoff/xbar/ir/VDD.voltage.csv``) was the
west end of the top two rows in the channel between the link columns (x 77.6 to 84.2 um, y 258.9
um). That row segment had one M5 pair, at x 82.5 um: the regular pair at x 77.1 um stands 0.5 um
west of the rows, which stop 2.2 um short of the macros (the tap halo). Along the rail the
voltage fell from 0.6932 V under the strap to 0.6854 V at the west end, about 2 mV/um, and the
6.8 mV under the strap is the M2-to-M5 via stack (about 46 ohm) carrying the segment's current.
Two clock cells share that end: a macro clock buffer (BUFx12f, 25 uW) that release 1.1 already
had there (0.691 V, 1.27%) and link 0's new read-side clock gate (ICGx8DC, 24 uW). Every place
over 1.2% in the map (VDD and VSS) was such a row end beside a buffer macro more than 1 um from
the nearest pair, and so was release 1.1's worst (1.75%, the east end of the rows west of link
1's macros, 4.9 um from its pair).

The top's grid (``flow/xbar/power_grid.tcl``, commit 7d5639d) now finds every row end that
faces a buffer macro, builds the grid, and adds one M5 pair within 1 um of each end that no
regular pair reaches: six pairs, at x 27.4, 77.9, 83.5, 106.0, 111.6 and 134.1 um, which run
the height of the core outside the partitions like the regular ones. It then builds again and
stops if an end is still unfed; with the pairs left out, the floorplan stage stopped there, as it
should. Run xbar_37 is xbar_36 with this grid (7 min 40 s from floorplan to GDS):

==========================================  ==================  ==================
figure                                       xbar_36             xbar_37
==========================================  ==================  ==================
first global route, overflow (tracks)        3,999 (xbar_34)     4,392 (M6 3,168,
                                                                 M2 1,027, M5 4)
setup at SS / hold at FF (flow, final)       +12.1 / +8.1 ps     +12.0 / +8.3 ps
router violations after the routed repair    0                   0
hold buffers, share of cell area             2.40%               3.30%
logic leakage at SS (cells' Liberty)         1,351.9 uW          1,316.9 uW
CCLK skew at SS (own clock check)            69.8 ps             115.1 ps
RCLK skew at SS (own clock check)            36.5 ps             108.4 ps
VCLK1 skew at SS                             52.8 ps             52.8 ps
shift window, least margin (SS / TT / FF)    12.4 / 20.4 /       11.3 / 11.2 /
                                             24.2 ps             8.9 ps
shift hold at registers (SS / TT / FF)       +23.1 / +17.5 /     +19.6 / +16.0 /
                                             +11.5 ps            +11.6 ps
==========================================  ==================  ==================

``signoff run signoff/xbar.toml --only power,ir -j 4`` on xbar_37 (17 min) passed both checks at
0.84% on VDD and VSS. That run had no partition sign-off in its build folder, so it counted the
partitions at nothing (183.5 mW in all against 393.1 mW) and its figure is not the whole drop;
the channel's west end read 0.6968 V (0.46%) there. The release run's whole sign-off gives the
drop with the partitions' power (record "Release 1.2").

The grid moved cells, and the clock stage's shift balance came out differently. That balance
brings each mux's SCLK leg to the latest tree's mean arrival, on placement estimates; on xbar_37
it put 17 BUFx2 on the leg of ``u_strip6``'s vault mux where xbar_36 had 15, and SCLK reached
that mux 70 ps later (740.9 against 670.3 ps at SS, routed, before the routed repair). The
eastern partitions' vault pins then trailed their core and ring pins beyond the window (-28.3 ps
at ``u_pair6``, rclk to vclk, at SS), and the routed repair's shift-window pads went on seven
core and ring pins of ``u_pair4`` to ``u_pair7`` (24 to 59 ps at SS each), where xbar_36 needed
one, on a vault pin's SCLK leg. A core or ring pin's pad also delays the functional clock, so
CCLK's skew across the top's registers and the partitions' registers (own clock check, with the
partitions' views) rose to 115.1 ps and RCLK's to 108.4 ps, within their 120 ps. Taking buffers
off the late vault legs in the routed repair, in place of padding the early pins, would keep the
functional clocks as they were; release 1.2 does not do it. The top's clock trees stay SLVT.

Open items
----------

- The top's static IR drop on VDD was 2.09% on xbar_35 against the 2% target; with the row-end
  pairs of xbar_37 the release run's whole sign-off reads 0.84% on VDD and 0.86% on VSS (record
  "Release 1.2").
- CCLK and RCLK skew stand at 115.1 and 108.4 ps (limit 120) on xbar_37, from shift-window pads
  on the eastern partitions' core and ring pins, which the vault muxes' over-long SCLK legs made
  necessary; the routed repair does not shorten a leg.
- The top's logic power misses release 1.2's target of 53.5 mW (56.0 mW at the release run).
  The launch copies, the one idea that the breakdown put near the target, did not route (three
  layouts).
- The partition's logic leakage at SS misses its target (609.7 against 565.6 uW); the LVT trees
  that met it broke the top's vault clock skew. Release 1.3 meets it with 537.0 uW (record
  "Threshold refinement after release 1.2").
- ``make equivalence-release`` ends with no answer (budget of 868 s used up).
- The whole sign-off, flat timing and hand-off views of the release layouts are in record
  "Release 1.2".

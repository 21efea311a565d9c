Release 1.2
===========

Release 1.2 is release 1.1 with its power recovered (record "Power recovery for release 1.2") and
the top's static drop at the row ends beside the buffer macros mended (run xbar_37, same record).
This record holds its release run from a clean clone, the hand-off views, the release bars, the
power at release 1.2 beside release 1.1's, and what stays open.

The release run
---------------

A clean clone of commit 184b0f5, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` on 2026-12-26, then ``make handoff`` and the three read-back
checks of the views. It built both levels from RTL: the partition's final DEF has the checksum of
run vault_pair_15 and the top's that of run xbar_37. The run took 2 h 9 min (partition layout
1 min and sign-off 17 min, top layout 7 min and sign-off 93 min, own checks 11 min)::

   SIGNOFF PASS vault_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   16 passed, 1 failed

Both levels are signed off. Sixteen of the seventeen steps pass; ``power-targets`` fails on the
two targets that ``signoff/pending`` lists (``power_top_logic`` and ``power_pair_leakage``):

=========================  ==================================================================
own check                  result
=========================  ==================================================================
four-state                 pass
scan-flush                 pass (4 partition chains, 8 top chains)
check-floorplan            pass
vault_pair-clock-check     pass
vault_pair-hold-share      pass (4.64%)
vault_pair-slvt-share      pass (21.00%)
xbar-clock-check           pass (CCLK 115.1 ps, RCLK 108.4 ps, VCLK 52.8 ps at SS)
xbar-hold-share            pass (3.30%)
xbar-slvt-share            pass (8.62%)
xbar-shift-check           pass
xbar-shift-window          pass (least margin 11.3, 11.2 and 8.9 ps at SS, TT and FF)
flat-timing                pass
power-targets              FAIL: 2 of 4 targets met (below)
=========================  ==================================================================

``power-targets`` as printed::

   power-targets: top logic power at TT, workload: 56.007 mW, release 1.1 66.817 mW, bound 53.454 mW (-20%), change -16.2%: FAIL
   power-targets: partition logic power at TT, workload: 5.898 mW, release 1.1 5.966 mW, bound 5.966 mW (+0%), change -1.1%: pass
   power-targets: top logic leakage at SS: 1316.875 uW, release 1.1 3345.260 uW, bound 2508.945 uW (-25%), change -60.6%: pass
   power-targets: partition logic leakage at SS: 609.663 uW, release 1.1 754.170 uW, bound 565.627 uW (-25%), change -19.2%: FAIL
   power-targets: 2 of 4 targets met

Sign-off's worst slack (ps), release 1.1's run beside this one:

==================  =====================  =====================  =====================  =====================
check               vault_pair, 1.1        vault_pair, 1.2        xbar, 1.1              xbar, 1.2
                    (SS / TT / FF)         (SS / TT / FF)         (SS / TT / FF)         (SS / TT / FF)
==================  =====================  =====================  =====================  =====================
setup, func         +4.3 / +46.4 / +71.6   +4.1 / +46.5 / +71.6   +9.0 / +144.2 /        +10.1 / +140.2 /
                                                                  +173.7                 +187.4
hold, func          +22.7 / +13.8 / +7.9   +22.5 / +13.6 / +7.8   +25.3 / +12.2 / +3.45  +20.2 / +15.9 / +9.8
hold, shift         +13.2 / +3.3 / +3.6    +14.2 / +4.0 / +3.6    +25.9 / +16.9 / +9.5   +20.2 / +16.1 / +10.0
==================  =====================  =====================  =====================  =====================

The top's worst setup endpoint at SS is ``u_pair3/spine_data[220]`` (from
``u_link0.u_read.lane_data[220]``); at TT and FF the scan outputs ``scan_out[3]`` and
``scan_out[1]``, which the functional mode times too. Its worst functional hold is the input
``link0_data[100]`` at TT and FF, and its worst shift hold ``u_ring_node.held[10]`` at FF.

==========================================  ==================  ==================
figure (sign-off)                            release 1.1         release 1.2
==========================================  ==================  ==================
static IR drop, top (VDD / VSS)              1.75% / 1.50%       0.84% / 0.86%
static IR drop, partition (VDD / VSS)        0.58% / 0.54%       0.58% / 0.54%
power at TT, workload run, whole crossbar    403.9 mW            392.5 mW
power at TT, workload run, a partition       26.2 mW             26.1 mW
top's cell area                              9,899.7 um2         9,668.4 um2
top's wire length                            1,623,200 um        1,547,930 um
CCLK port registers from CCLK's mean (SS)    15.5 ps             12.1 ps
==========================================  ==================  ==================

The top's worst VDD point is now a spine repeater at the partition row's north edge
(``load_slew17208``, 171.9 by 134.7 um) and its worst VSS point a partition's pin (``u_pair1``);
the row ends beside the buffer macros, where xbar_35 dropped 2.09%, no longer lead.

Flat timing, worst slack in ps (``build/flat/summary.txt``), flat and at each level's endpoints
beside each level's own sign-off figure:

======  ======  ======  =======  ========  =======  =========  ========
mode    corner  check   flat     top ends  own top  pair ends  own pair
======  ======  ======  =======  ========  =======  =========  ========
func    SS      setup   8.9      12.6      10.1     8.9        4.1
func    SS      hold    20.2     20.2      20.2     22.5       22.5
func    TT      hold    13.6     15.9      15.9     13.6       13.6
func    FF      hold    7.8      9.8       9.8      7.8        7.8
shift   SS      hold    20.2     20.2      20.2     22.5       14.2
shift   TT      hold    13.6     16.1      16.1     13.6       4.0
shift   FF      hold    7.8      10.0      10.0     7.8        3.6
======  ======  ======  =======  ========  =======  =========  ========

In flat timing CCLK spreads 105.6 ps over the top's and the partitions' registers at SS (limit
120 ps); the own clock check, which takes the partitions' earliest and latest register from their
views, reads 115.1 ps. The rise from release 1.1's 68.7 ps comes from the shift-window pads that
the routed repair put on the eastern partitions' core and ring pins (record "Power recovery for
release 1.2", section "The static drop at the row ends beside the buffer macros").

``runs/signoff.csv`` holds the figures that this run recorded. Against release 1.1's run the
power fell from 403.9 to 392.5 mW, the top's cell area by 2.3% and its wire length by 4.6%.

Hand-off views
--------------

``make handoff`` built every view of both levels in the release clone; with the read-back checks
the step took 3 min 8 s:

- ``make handoff-check-partition``: the top timed on the partition's hand-off abstract and views
  gives the top's routed figures within 0.05 ps at both corners: pass.
- ``make handoff-check-view HANDOFF_CORNER=FF``: 6,470 port checks within 12 ps, 14 reset ports
  timed apart: pass.
- ``make handoff-check-view`` (SS): fail, 145 port checks more than 12 ps apart, every one at a
  link input. Setup through the view is up to 25.3 ps worse than on the layout at 103 checks
  (``link0_data``, ``link2_data``, ``link3_data``, ``link3_start``, ``link3_valid``), and hold up to
  18.9 ps better at 42 checks of ``link2_data`` and ``link3_data``; the worst of both is
  ``link3_data[14]``. Over all 1,024 link data inputs the worst hold slack is 30.6 ps on the
  layout and 36.9 ps through the view. Every other interface is within 1 ps. Release 1.1's view
  was 12.5 ps apart at one check (``link3_data[243]`` setup) and within 10.8 ps on hold. The
  view takes each input pin's wire as one capacitance; why the gap grew from release 1.1's was not
  measured. The integration notes tell the chip team to take hold at the link inputs from the FF
  view or from the layout's parasitics. It stays in ``signoff/pending`` as
  ``handoff_view``, now at -25.3 ps.

The layout picture in the README (``doc/img/xbar_route.png``) and the placement picture
(``doc/img/xbar_place.png``) were redrawn from run xbar_37, the release top (``make
doc/img/xbar_route.png doc/img/xbar_place.png``).

Release bars
------------

After the recording run, with its ``runs/signoff.csv`` in the clone, each level ran
``signoff run signoff/<level>.toml --release`` in a folder of its own (``--out``), one after the
other:

- ``vault_pair`` (``-j 6``, 20 min 51 s)::

     SIGNOFF PASS vault_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Its record check compared the 18 recorded figures with this run's and passed.
- ``xbar`` (``-j 8``, 93 min 59 s)::

     SIGNOFF PASS xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its record check compared the 18 recorded figures with this run's and passed.

CI (``.ci/run`` with an empty environment but for ``PATH``, and ``HOME=/nonexistent_home``)
passed all eleven steps on fresh clones of 184b0f5 in 1,592 s and of 17c2d34 in 1,567 s. The
commits after 184b0f5 change documents, pictures, the recorded figures and the texts of the
pending rows.

The top's release-bar run, every check line as printed (excerpt of its log)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  bench        29 of 29 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 426 s
   PASS  rtl          7 of 7 items passed, 601 s
   PASS  gatesim      24 of 24 items passed, 852 s
   PASS  lvs          7 of 7 items passed, 1004 s
   PASS  placement    4 of 4 items passed, 1043 s
   PASS  crossings    9 of 9 items passed, 1294 s
   PASS  mutants      2 of 2 items passed, 2364 s
   PASS  power        17 of 17 items passed, 2591 s
   PASS  drc          3 of 3 items passed, 2742 s
   PASS  parasitics   3 of 3 items passed, 2820 s
   PASS  electrical   13 of 13 items passed, 2820 s
   PASS  slack        36 of 36 items passed, 2821 s
   PASS  corners      11 of 11 items passed, 2821 s
   PASS  grid         7 of 7 items passed, 2956 s
   PASS  exceptions   3 of 3 items passed, 5232 s
   PASS  clocks       49 of 49 items passed, 5232 s
   PASS  constrained  19 of 19 items passed, 5232 s
   PASS  sdc          34 of 34 items passed, 5235 s
   PASS  ir           2 of 2 items passed, 5423 s
   PASS  macros       11 of 11 items passed, 5424 s
   PASS  routing      6 of 6 items passed, 5626 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s

Power at release 1.2
--------------------

``scripts/power_breakdown.py``, run with the arguments of ``make power-breakdown`` on the release
clone's sign-off folders, final netlists and DEFs, reproduces sign-off's totals exactly at both
levels (392.547 mW and 26.135 mW). The activity is sign-off's gate-level simulation of the
locked testbench's ``workload`` run (seed 1, CCLK at 709.1 ps), over the whole run of 5,496.8 ns
(7,751 core cycles), without cell delays, so glitch power is in no figure. Every figure that
includes the SRAMs rests on their typical-only Liberty views and the specification's adders, so
it is an estimate.

By cell group, the top's own instances (mW at TT):

============================  =================  =================
group                          release 1.1        release 1.2
============================  =================  =================
SRAM views (estimate)          95.50              95.46
data buffers and delay cells   26.73              17.75
registers and latches          17.75              16.42
combinational                  10.92              10.49
clock-tree buffers and muxes   11.03              10.97
clock gates                    0.39               0.38
all                            162.31             151.47
logic (all less SRAM views)    66.82              56.01
============================  =================  =================

By clock tree at the top (buffers and muxes with their gates, mW at TT): CCLK 5.31, LCLK0 to
LCLK3 1.08, 1.05, 0.98 and 1.05, VCLK0 to VCLK7 0.20 to 0.26 (1.80 in all), RCLK 0.06 and SCLK
0.02; release 1.1 had CCLK 5.46, LCLK0-3 3.96 in all and VCLK0-7 1.91 in all. In the partition,
CCLK 0.91, VCLK 0.52 and RCLK 0.01 mW.

Logic leakage by threshold (uW, each used cell's Liberty value; SS at 100 C):

===========  ============================  ============================
threshold    xbar (SS / TT / FF)           vault_pair (SS / TT / FF)
===========  ============================  ============================
RVT          138.5 / 10.1 / 6.5            24.4 / 1.8 / 1.2
LVT          59.4 / 6.1 / 3.3              66.9 / 6.9 / 3.8
SLVT         1,119.0 / 184.3 / 118.5       518.4 / 85.5 / 55.0
all          1,316.9 / 200.5 / 128.3       609.7 / 94.2 / 60.0
===========  ============================  ============================

Release 1.1's logic leakage at SS was 3,345.3 uW at the top and 754.2 uW in the partition. The
SRAM views add 2,062.4 uW at the top and 1,031.2 uW in a partition at every corner, since their
views are typical only (estimate).

The spine's activity (per core cycle, each lane): a valid beat in 60.5 to 60.6% of cycles; the
launch register's data nets toggle 0.240 to 0.241 times a cycle on the mean, 0.397 times per
beat; the east bank's data nets 0.119 to 0.123 times a cycle, since the bank loads only for the
49.1 to 50.7% of beats bound east. The spine's repeaters take 13.62 mW (release 1.1: 21.73 mW):
9.43 mW west of the east bank and 4.18 mW east of it.

What stays open
---------------

``signoff/pending`` holds the project's own rows, and no sign-off row:

- ``flow_xbar_grt_overflow``: the top's first global route is 4,392 tracks over its adjusted
  capacity on xbar_37; detailed routing closes with no violation.
- ``handoff_view``: the top's slow view reads 145 port checks more than 12 ps from the layout, on
  the safe side for setup; at 42 link data inputs hold reads up to 18.9 ps better through the
  view (145 checks over 12 ps, worst -25.3 ps).
- ``power_top_logic``: the top's logic power is 56.0 mW against the target of 53.5 mW (-16.2% of
  the 20%).
- ``power_pair_leakage``: the partition's logic leakage at SS is 609.7 uW against 565.6 uW
  (-19.2% of the 25%).
- ``equivalence_release``: the comparison with release 1.1 under the destination mask ends with
  no answer; ``make spine-compare`` finds every port equal on every bench run.

Weaknesses found in this record's work and not mended: CCLK and RCLK skew stand at 115.1 and
108.4 ps of their 120 ps, from shift-window pads on functional clock pins, where trimming the
vault muxes' SCLK legs would have left the functional clocks alone; and the shift window's least
margin at FF fell from 25.4 ps (release 1.1) to 8.9 ps.

Release 1.3
===========

Release 1.3 is release 1.2 with its threshold recovery refined at both levels (record "Threshold
refinement after release 1.2"). Its partition meets release 1.2's leakage target, which release
1.2 missed; the function, the constraints, the floorplans, the clock trees and every stage up to
the routed repair are release 1.2's. This record holds the release run from a clean clone, the
hand-off views, the release bars, the power beside release 1.2's, and what stays open.

The release run
---------------

A clean clone of commit fdce144, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` on 2026-12-26, then ``make handoff`` and the three read-back
checks of the views. It built both levels from RTL: the partition's final DEF has the checksum of
run vault_pair_17 and the top's that of run xbar_40. The run took 2 h 14 min (partition layout
2 min and sign-off 18 min, top layout 8 min and sign-off 94 min, own checks 12 min), the hand-off
and read-backs 3 min more::

   SIGNOFF PASS vault_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   16 passed, 1 failed

Both levels are signed off. Sixteen of the seventeen steps pass; ``power-targets`` fails on the
one target that ``signoff/pending`` lists (``power_top_logic``):

=========================  ==================================================================
own check                  result
=========================  ==================================================================
four-state                 pass
scan-flush                 pass (4 partition chains, 8 top chains)
check-floorplan            pass
vault_pair-clock-check     pass (CCLK 10.4 ps, VCLK 47.2 ps, RCLK 1.3 ps at SS)
vault_pair-hold-share      pass (4.64%)
vault_pair-slvt-share      pass (16.67%)
xbar-clock-check           pass (CCLK 115.1 ps, RCLK 108.4 ps, VCLK 52.8 ps at SS)
xbar-hold-share            pass (3.30%)
xbar-slvt-share            pass (6.23%)
xbar-shift-check           pass (worst 19.6, 16.0 and 11.6 ps at SS, TT and FF)
xbar-shift-window          pass (least margin 11.3, 11.2 and 8.9 ps at SS, TT and FF)
flat-timing                pass
power-targets              FAIL: 3 of 4 targets met (below)
=========================  ==================================================================

``power-targets`` as printed::

   power-targets: top logic power at TT, workload: 55.818 mW, release 1.1 66.817 mW, bound 53.454 mW (-20%), change -16.5%: FAIL
   power-targets: partition logic power at TT, workload: 5.869 mW, release 1.1 5.966 mW, bound 5.966 mW (+0%), change -1.6%: pass
   power-targets: top logic leakage at SS: 1146.511 uW, release 1.1 3345.260 uW, bound 2508.945 uW (-25%), change -65.7%: pass
   power-targets: partition logic leakage at SS: 537.042 uW, release 1.1 754.170 uW, bound 565.627 uW (-25%), change -28.8%: pass
   power-targets: 3 of 4 targets met

Sign-off's worst slack (ps), release 1.2's run beside this one:

==================  =====================  =====================  =====================  =====================
check               vault_pair, 1.2        vault_pair, 1.3        xbar, 1.2              xbar, 1.3
                    (SS / TT / FF)         (SS / TT / FF)         (SS / TT / FF)         (SS / TT / FF)
==================  =====================  =====================  =====================  =====================
setup, func         +4.1 / +46.5 / +71.6   +4.1 / +46.5 / +71.6   +10.1 / +140.2 /       +8.7 / +137.8 /
                                                                  +187.4                 +187.4
hold, func          +22.5 / +13.6 / +7.8   +22.5 / +13.6 / +7.8   +20.2 / +15.9 / +9.8   +20.2 / +15.9 / +9.8
hold, shift         +14.2 / +4.0 / +3.6    +14.2 / +4.0 / +3.6    +20.2 / +16.1 / +10.0  +20.2 / +16.1 / +10.0
==================  =====================  =====================  =====================  =====================

The partition's figures are release 1.2's to 0.1 ps, since its refinement held every port path
and its closest paths start at its ports. The top's setup at SS and TT is 1.4 and 2.4 ps less:
the refinement brings many more of its paths to the 12 ps margin in the flow's extraction, which
sign-off reads a few picoseconds worse. Every hold figure is release 1.2's.

==========================================  ==================  ==================
figure (sign-off)                            release 1.2         release 1.3
==========================================  ==================  ==================
static IR drop, top (worst rail)             0.86%               0.86%
static IR drop, partition (worst rail)       0.58%               0.58%
power at TT, workload run, whole crossbar    392.5 mW            392.1 mW
power at TT, workload run, a partition       26.1 mW             26.1 mW
top's cell area                              9,668.4 um2         9,668.4 um2
top's wire length                            1,547,930 um        1,547,930 um
==========================================  ==================  ==================

Flat timing, worst slack in ps (``build/flat/summary.txt``), flat and at each level's endpoints
beside each level's own sign-off figure:

======  ======  ======  =======  ========  =======  =========  ========
mode    corner  check   flat     top ends  own top  pair ends  own pair
======  ======  ======  =======  ========  =======  =========  ========
func    SS      setup   8.7      8.7       8.7      8.9        4.1
func    SS      hold    20.2     20.2      20.2     22.5       22.5
func    TT      hold    13.6     15.9      15.9     13.6       13.6
func    FF      hold    7.8      9.8       9.8      7.8        7.8
shift   SS      hold    20.2     20.2      20.2     22.5       14.2
shift   TT      hold    13.6     16.1      16.1     13.6       4.0
shift   FF      hold    7.8      10.0      10.0     7.8        3.6
======  ======  ======  =======  ========  =======  =========  ========

In flat timing CCLK spreads 105.6 ps over the top's and the partitions' registers at SS (limit
120 ps), as at release 1.2; the own clock check reads 115.1 ps. The shift-window pads on the
eastern partitions' core and ring pins that cause it are release 1.2's; record "Threshold
refinement after release 1.2" measures why the routed repair puts them there.

``runs/signoff.csv`` holds the figures that this run recorded: against release 1.2's the
partition's power changed from 26.135 to 26.106 mW, the top's from 392.547 to 392.127 mW and the
top's setup slack from 10.1 to 8.7 ps.

Power
-----

``make power-breakdown`` on the release run's sign-off folders, beside release 1.2's run (TT,
``workload`` run; leakage from the cells' Liberty values):

==============================================  ===============  ===============
figure                                          release 1.2      release 1.3
==============================================  ===============  ===============
top, own instances                              151.5 mW         151.3 mW
top, logic (instances less SRAM views)          56.0 mW          55.8 mW
partition, own instances                        16.5 mW          16.5 mW
partition, logic                                5.90 mW          5.87 mW
top, logic leakage SS / TT / FF                 1,316.9 / 200.5  1,146.5 / 172.1
                                                / 128.3 uW       / 110.2 uW
partition, logic leakage SS / TT / FF           609.7 / 94.2 /   537.0 / 82.1 /
                                                60.0 uW          52.2 uW
crossbar in all (estimate)                      392.5 mW         392.1 mW
==============================================  ===============  ===============

Hand-off views
--------------

``make handoff`` built every view of both levels in the release clone; with the read-back checks
the step took 3 min:

- ``make handoff-check-partition``: the top timed on the partition's hand-off abstract and views
  gives the top's routed figures within 0.05 ps at both corners: pass.
- ``make handoff-check-view HANDOFF_CORNER=FF``: 6,470 port checks within 12 ps, 14 reset ports
  timed apart: pass.
- ``make handoff-check-view`` (SS): fail, as at release 1.2: 145 port checks more than 12 ps
  apart, all at link inputs; setup through the view up to 25.3 ps worse and hold up to 18.9 ps
  better, both at ``link3_data[14]``. The top's port paths are release 1.2's, since the
  refinement held them. It stays in ``signoff/pending`` as ``handoff_view``.

The layout and placement pictures in the README and ``doc/img`` stay those of run xbar_37, which
is xbar_40's layout: the refinement changes thresholds only, with the same footprints and wires.

Release bars
------------

After the recording run, with its ``runs/signoff.csv`` in the clone, each level ran
``signoff run signoff/<level>.toml --release`` in a folder of its own (``--out``), one after the
other.

- ``vault_pair`` (``-j 6``, 23 min 8 s, beside the hand-off step and a CI run)::

     SIGNOFF PASS vault_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Its record check compared the 18 recorded figures with this run's and passed.
- ``xbar`` (``-j 8``, 89 min 11 s, the first 17 minutes beside a CI run)::

     SIGNOFF PASS xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its record check compared the 18 recorded figures with this run's and passed.

CI (``.ci/run`` with an empty environment but for ``PATH``, and ``HOME=/nonexistent_home``)
passed all eleven steps on a fresh clone of f52cc1d, the commit that records the release run, in
1,650 s. The commits after fdce144 change records, documents, the recorded figures and the
pending rows.

Release 1.0
===========

The release run before this one (record "Release: both levels and every own check from one
make signoff", runs vault_pair_12 and xbar_17) signed off the partition and left three misses:
sign-off's routing check of the top, the shift window between the levels and flat timing. Two
changes were made for them and the top was rebuilt (run xbar_19); a third, for a slew miss that
sign-off found on xbar_19, gave run xbar_20, and a clean clone of commit 6ead7de ran ``make
signoff`` on it: the release run below. The release top failed two sign-off items, which were
mended after the run (runs xbar_22 and xbar_23).

The pin band: the partition's pin stubs
---------------------------------------

Sign-off's routing check of xbar_17 failed on 896 markers, all of one kind::

   Lef58EolKeepOut/M5: _011068_ and inst:u_pair3 at 213.216 9.287 um

The net is the top's wire onto the partition pin ``vault0_flit[1]`` of ``u_pair3`` (placed at
201.312, 9.180 um). In the top's DEF it comes up on M5 at x = 213.228 um and ends 0.048 um
inside the partition's outline, on the pin (``RECT 11.904 0 11.928 0.084`` in the partition's
LEF). The abstract's obstructions held, on the same track, ``RECT 11.904 0 11.928 0.131``: the
partition's own wire from the pin to its first via, which is the pin's net but was written as an
obstruction, since the abstract takes its shapes from the routed layout. M5's end-of-line
keep-out (0.048 um ahead of a line end, 0.02425 um to its sides, corners only) reaches from the
end of the top's wire into that stub, so every wire that ended on a pin with a stub gave two
markers. The previous record put the cause in the keep-outs' reach beside the pins; the
neighbouring tracks were in fact clear, and the marker stands on the pin's own track.

The partition's abstract stage now moves every obstruction rectangle that overlaps or touches a
signal pin on the pin's layer into that pin (``abstract_merge_pin_wires`` in
``flow/lib/abstract.tcl``). On a clean layout nothing but the pin's own net touches a pin on its
layer, so the pins keep their net's metal and no other shape changes: 1,416 rectangles moved,
none longer than 0.54 um, the width of the band. The supply pins are left alone, since their
straps lie under the core's obstruction.

The routing check's command (OpenROAD's ``drt::check_drc``, as sign-off runs it on a strip of the
top with the same grid) was run on the strip x = 169.4 to 245.7 um of the xbar_17 layout:

====================================  ===============  ===============
markers in the strip                  old abstract     new abstract
====================================  ===============  ===============
all                                   197              53
between a top wire and a partition    144              0
====================================  ===============  ===============

The 197 equal sign-off's own count for that strip; the 53 left are markers that sign-off's check
did not list on xbar_17 either, where the strip's report held them and the check's violations
were only the 896 at the partitions. The same strip of xbar_19
holds 78 such markers and none at a partition.

The shift window: a routed repair for the partitions' pins
----------------------------------------------------------

Each top layout moves the spread of a copy's three clock pins by up to 56 ps, and xbar_17
exceeded the window at u_pair6 (core to vault, 137.0 ps against 130 at SS) and u_pair1 (vault to
ring, 135.9 against 135 at TT). The spreads are now measured where they can still be mended:
each corner's shift-mode timing of the routed top (``flow/xbar/shift_hold.tcl``, one corner a
session) writes every copy's spreads against the window, with the measurement that the window
check uses (moved into ``flow/lib/shift_window.tcl``, which both source). The routed repair then
puts clock buffers in front of a copy's early pin wherever a pair comes within 5 ps of its
window, at SS and, at FF, also TT's shortfall, and stops if the pins that the delayed pin
captures from would keep less than 5 ps (``flow/xbar/window_pad.tcl``).

On xbar_19 no pair came within 5 ps (least margins 28.7, 26.6 and 23.4 ps at SS, TT and FF), so
the stage placed no buffer. To exercise it, the routed repair ran once on a copy of xbar_19 with
a 30 ps target:

=============  ===========  ===========  ===================  =====================
pin            need at SS   need at FF   buffers              delay SS / FF (ps)
=============  ===========  ===========  ===================  =====================
u_pair1/vclk   1.4          6.4          1 BUFx4_ASAP7_75t_R  38.9-43.8 / 18.8-21.1
u_pair0/vclk   -            6.6          1 BUFx4_ASAP7_75t_R  38.7-43.6 / 18.6-20.9
=============  ===========  ===========  ===================  =====================

One buffer in front of a partition pin gives 19 ps at FF and about 40 ps at SS, so the stage
overshoots a small need by that much; the room check holds the other pairs, and the routed
repair that follows times the functional paths of the delayed pin. That trial stopped after the
stage: it was not routed, signed off or timed flat, and the two first attempts on it failed on
errors in the stage's script (a key missing from a table and a variable reused), which were
mended before the result above.

The top rebuilt: run xbar_19
----------------------------

The new abstract moved the pins' centres, and with them the top's placement, so the whole top
was rebuilt (run xbar_19, 6 min 41 s on eight threads). Only the partition's abstract differs
from xbar_17's inputs.

=========================================  ===============  ===============
figure (flow reports)                      xbar_17          xbar_19
=========================================  ===============  ===============
first global route over capacity (tracks)  3,531            3,614
global route, SS setup (ps)                -14.0            -62.2
detailed route, SS setup (ps)              +33.0            -59.4
detailed route, router violations          0                193
final, SS setup / FF hold (ps)             +33.0 / +9.4     +10.1 / +6.0
final, router violations                   0                0
cell area (um2)                            72,656           72,852
=========================================  ===============  ===============

The global-route repair of xbar_19 kept its first round (-62.2 ps) and later rounds did not
improve it; the routed repair closed setup at SS (+10.1 ps, worst on the spine into
``u_pair3``) and mended the detailed route's 193 violations. So the top again closes functional
setup at SS on a build that differs only in the partition's abstract, but with 23 ps less margin
than xbar_17 in the flow's reports.

The test pins' slew: run xbar_20
--------------------------------

A first release run of xbar_19 was started, and beside it sign-off's slack and electrical checks
alone on the same layout (``signoff run signoff/xbar.toml --only slack,electrical``). Slack
passed (+4.1 ps setup, +4.1 ps hold), electrical did not::

   FAIL  electrical   11 of 13 items passed, 1339 s
           fail slew/func/SS: 9 pins over; worst scan_gate_4_3/B 0.3258 ns (at most 0.32), scan_gate_4_2/B 0.3257 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over; worst scan_gate_4_3/B 0.3258 ns (at most 0.32), scan_gate_4_2/B 0.3257 ns (at most 0.32)

The nine pins are the loads of two nets of the ``scan_en`` tree, one driven by a BUFx2 in LVT
across about 100 um to the gates that hold four partition scan inputs low outside shift. Both
modes hold ``scan_en``, ``test_mode`` and the scan inputs by case analysis, so no session of the
flow ever timed those nets: with the pins held the flow's timer lists no pin over the limit,
with them free it reads these loads at up to 361.9 ps. On xbar_17 the same nets had happened to
pass. The release run was stopped before the top's sign-off.

The routed repair now frees the three kinds of test pin, repairs the slew of the nets that they
reach through buffers and inverters (686 nets) with every other net held, holds the pins again
and legalizes the new and resized cells alone; its routing rounds then route them. A first try
without holding the other nets resized 2,993 cells and added 3,550 buffers across the routed
top on estimated wires, and its setup repair ended at -44 ns of total slack, so it was undone.
The held version resized 106 cells and added 120 buffers on the test nets (run xbar_20).

Where the release top's cells went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted in xbar_20's final DEF by the name prefixes that each step gives its cells (taps, end
caps and fill left out), as in the record "Estimates against extraction, and the adjusted
capacity":

==================================================  ========
cells                                               xbar_20
==================================================  ========
synthesized logic and flops, kept                   39,940
logic rebuilt by setup repair (``remap``)           4,535
setup repeaters (``rebuffer``)                      13,464
slew, load and length buffers                       2,109
port buffers (``input``, ``output``)                3,063
hold buffers (``hold``)                             2,875
shift-mode delay cells (``shift_pad``)              285
clock tree (``clkbuf``, macro clock buffers)        1,193
scan: lockup latches, partition input gates,        109
test-pin buffers and scan-input repeaters
limit buffers                                       1
total                                               67,574
==================================================  ========

The release run
---------------

A clean clone of commit 6ead7de with an empty build folder ran ``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` on eight threads, then ``make handoff`` and the three read-back
checks of the views. It built both levels from RTL: the partition's layout is byte for byte
that of run vault_pair_12 (its final DEF has the same checksum) with the new abstract, and the
top's is run xbar_20 (the same checksum as the build that made xbar_20). The run took 2 h 17 min
(partition sign-off 22 min, top layout 7 min, top sign-off 95 min, own checks 11 min)::

   15 passed, 1 failed

Verdicts::

   SIGNOFF PASS vault_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL xbar
   FAIL  crossings    8 of 9 items passed, 2753 s
           fail synchroniser/u_link*.u_receive.visible_gray: u_link3.u_read.freed_gray[0] to u_link3.u_receive.u_freed_sync.stage1[0]: stage 1 of 2 (u_link3.u_receive.u_freed_sync.stage1[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_21, u_link3.u_receive.u_freed_sync.q[0]
   FAIL  clocks       48 of 49 items passed, 5022 s
           fail port_skew/func/SS/CCLK: 0.039976 ns (at most 0.03545), u_link1.u_read.lane_data[230]$_DFF_P_/CLK at 0.4553, mean 0.4153; 1 of 8 port registers over
   PASS  routing      6 of 6 items passed, 5676 s

Every other check of the top passed, routing among them: the pin band's 896 markers are gone.
The design is not signed off.

=========================  ============================================================
own check                  result
=========================  ============================================================
four-state                 pass
scan-flush                 pass
check-floorplan            pass
vault_pair-clock-check     pass
vault_pair-hold-share      pass
vault_pair-slvt-share      pass
xbar-clock-check           pass
xbar-hold-share            pass (2.21%)
xbar-slvt-share            pass (29.62%)
xbar-shift-check           pass
xbar-shift-window          pass (least margin 23.3 ps, FF)
flat-timing                pass
=========================  ============================================================

Flat timing, worst slack in ps (``build/flat/summary.txt``), flat and at each level's endpoints
beside each level's own sign-off figure:

=====  ======  =====  ======  ========  =======  =========  ========
mode   corner  check  flat    top ends  own top  pair ends  own pair
=====  ======  =====  ======  ========  =======  =========  ========
func   SS      setup  1.9     35.8      0.8      1.9        4.3
func   FF      hold   4.0     4.0       4.0      7.9        7.9
shift  SS      hold   22.7    26.3      26.3     22.7       13.2
shift  TT      hold   13.8    16.7      16.7     13.8       3.3
shift  FF      hold   5.3     5.3       5.3      7.9        3.6
=====  ======  =====  ======  ========  =======  =========  ========

Worst slack at sign-off in ps (register and output endpoints together):

=====  ======  ===========================  ===========================
mode   check   vault_pair SS / TT / FF      xbar SS / TT / FF
=====  ======  ===========================  ===========================
func   setup   +4.3 / +46.4 / +71.6         +0.8 / +148.8 / +176.4
func   hold    +22.7 / +13.8 / +7.9         +24.0 / +12.3 / +4.0
shift  hold    +13.2 / +3.3 / +3.6          +26.3 / +16.7 / +5.3
=====  ======  ===========================  ===========================

The top's functional setup at SS is +0.8 ps, on the spine into ``u_pair7/spine_data[394]``,
against +47.6 ps on xbar_17 and +10.1 ps (flow) on xbar_19: met, but with almost nothing in hand.
Static IR drop on the worse rail is 0.58% in the partition against 1% and 1.77% at the top
against 2%.
Power is 26.2 mW a partition and 404.5 mW for the block at TT, from the testbench's workload
run. The DRC deck and LVS passed at both levels.

The two misses
~~~~~~~~~~~~~~

- Crossings: chain 7's run of link-3 read-domain flops ended in two first stages of the
  freed-pointer synchronizer. The stitch moves a first stage at a run's end to the run's start,
  which left the other one feeding the lockup latch. Mended after the run (run xbar_22, below).
- Clocks: the registers behind the eight ``scan_out`` ports must take CCLK within 5% of the
  period (35.45 ps) of its mean arrival in the functional mode, and the end of chain 3,
  ``u_link1.u_read.lane_data[230]``, takes it 40.0 ps after (xbar_17's worst was 20.0 ps). Which
  flop ends a chain follows the stitch by place, and nothing in the flow holds those eight
  registers near the mean. Not mended: a cure must pick each chain's last flop, or its clock tap,
  by its arrival at the routed stage, and was not written.

Hand-off
~~~~~~~~

``make handoff`` built every view of both levels. Read back into the timer, the partition's
views gave the top's flow figures exactly at SS and FF (``make handoff-check-partition``). The
top's view matched the routed top within 12 ps at every port at FF, and at SS at all but one
check: ``link3_data[82]`` setup, 285.0 ps through the view against 297.1 ps on the layout,
12.1 ps apart and on the safe side (hold on ``link2_data[92]`` reads 10.3 ps better through the
view). On xbar_17 the view read setup up to 21.2 ps worse than the layout on 134 checks.

After the release: run xbar_22
------------------------------

The crossing miss is a stitch-order case, and the cure belongs in the stitch: a second pass that
moves the run's last flop that is no first stage to the run's end. Built that way (run xbar_21),
the top moved on from placement: detailed route read -157.7 ps and -7,988 ps of total slack at
SS against -59.4 and -322.8 on xbar_20, and that build was stopped in its routed repair. The
cure went instead into the route stage, ahead of detailed routing: each lockup latch fed by a
first stage has the flop before the run's last first stages moved to the run's end, by moving
three load pins between three nets, with incremental global routing of those nets
(``flow/xbar/scan_fix.tcl``). Its first version swapped with the flop just before the latch's
stage, which was itself a first stage, and stopped on its own error; the version that goes back
over the run's last first stages made one swap on xbar_20's database::

   scan_fix: u_link3.u_receive.u_freed_sync.stage1\[1\]$_DFF_P_ now ahead of u_link3.u_receive.buffer_wdata\[219\]$_DFF_P_ and scan_lockup_7_21

Keys that hash the partition's GDS, whose header holds the time it was written, rebuilt the
top from synthesis for this run on a copy of the release build; up to global routing it is
xbar_20. Detailed routing then came out at -70.4 ps and -1,627 ps of total slack at SS, and the
routed repair closed it:

=========================================  ===============  ===============
figure                                     xbar_20          xbar_22
=========================================  ===============  ===============
detailed route, SS setup / TNS (ps)        -59.4 / -322.8   -70.4 / -1,627.4
final, SS setup / FF hold (flow, ps)       +9.7 / +6.0      +15.3 / +7.8
hold buffers, SLVT share                   2.21%, 29.62%    2.50%, 29.44%
shift window, least margin SS / TT / FF    28.3 / 26.3 /    32.2 / 28.5 / 24.3
                                           23.3
=========================================  ===============  ===============

Sign-off's crossing, slack and electrical checks alone on xbar_22
(``signoff run signoff/xbar.toml --only crossings,slack,electrical,clocks``) passed crossings,
slack and electrical; the run was stopped before its clocks check ended. A whole sign-off of
xbar_22 was started and stopped after its first eight checks (all passed), since the flow's own
timer read the release's clock miss unchanged on it: the end of chain 3,
``u_link1.u_read.lane_data[230]``, at +40.1 ps from CCLK's mean arrival of 405.2 ps at SS, where
sign-off had read +40.0 ps on xbar_20.

Chain ends near the mean: run xbar_23
-------------------------------------

The route stage now also measures, on global-route estimates at SS, each ``scan_out`` port's
register against CCLK's mean arrival at the top's registers. Where one lies more than 20 ps
from the mean, the nearest flop of the chain's last run that lies within 10 ps (and is no
synchronizer's first stage) moves to the chain's end, by the same three-pin swap::

   scan_fix: scan_out[3] ends on u_link1.u_read.lane_data\[230\]$_DFF_P_ at +34.9 ps from the mean; u_link3.u_read.lane_data\[5\]$_DFF_P_ at +9.5 ps takes its place

The route stage's estimate read the old end at +34.9 ps, 5 ps less than extraction. On xbar_23's
final layout the flow's timer, with extraction, reads the eight chain ends against the mean of
404.0 ps:

==========  ===================================================  ==========  ==========
port        register                                             xbar_22     xbar_23
==========  ===================================================  ==========  ==========
scan_out0   ``u_spine.g_lane[2].u_lane.out_data[223]``           -8.6        -7.5
scan_out1   ``u_spine.g_lane[2].u_lane.out_data[106]``           -15.4       -14.2
scan_out2   ``u_link3.u_read.read_data[151]``                    -0.9        -3.0
scan_out3   ``u_link1.u_read.lane_data[230]``, now               +40.1       +5.5
            ``u_link3.u_read.lane_data[5]``
scan_out4   ``u_spine.g_lane[0].u_lane.out_data[57]``            -16.6       -14.5
scan_out5   ``u_link3.u_read.read_data[248]``                    +5.2        +2.3
scan_out6   ``u_link3.u_read.request_dest[6]``                   -15.5       -14.5
scan_out7   ``u_link2.u_core_handshake.u_run_sync.q``            +5.3        +7.2
==========  ===================================================  ==========  ==========

Up to global routing xbar_23 is xbar_20; its detailed route read -61.6 ps at SS (-188.5 ps of
total slack) and the routed repair closed at +6.8 ps, with FF hold +6.0 ps, 2.20% hold buffers,
29.60% SLVT and the window's least margins 32.4, 29.1 and 25.6 ps.

A whole sign-off of xbar_23 (``signoff run signoff/xbar.toml -j 14 --record``, on the build of
commit 415e2e9 in a copy of the release build, not a clean clone) passed crossings, and failed
slack by less than a picosecond at two endpoints::

   FAIL  slack        34 of 36 items passed, 1664 s
           fail setup/func/SS: -0.000526 ns (at least 0), u_spine.g_lane[2].u_lane.out_data[75]$_DFF_P_/QN to u_pair7/spine_data[587]; 1 of 32262 endpoints miss, by 0.000526 ns in all
           fail hold/shift/FF: -0.000172 ns (at least 0), u_link0.u_receive.visible_gray[4]$_DFFE_PP_/QN to u_link0.u_read.u_visible_sync.stage1[4]$_DFF_P_/D; 1 of 32272 endpoints miss, by 0.000172 ns in all

The clock check passed (49 of 49 items), the chain ends' port skew among them, and so did every
other check that ended: lock, size, structure, design, equiv, bench, coverage, gatesim, rtl,
mutants, placement, power, parasitics, electrical, corners, crossings, exceptions,
constrained, sdc, grid, lvs, drc, macros and ir. The routing check had finished 3 of its strips
after 80 minutes, and the run was stopped there, at the end of the session's time, so it wrote
no report and no record; ``runs/signoff.csv`` holds the release run's figures (xbar_20).

Flat timing of xbar_23 (``make own-checks`` on the same build) failed on the same shift path at
FF, -0.2 ps; the other eleven own checks passed. The flow's own timer reads these two paths at
+6.8 ps (setup, the routed repair aims at 2 ps) and +15.0 ps (shift hold, the delay cells aim at
12 ps), so both targets leave less than the 7 to 15 ps by which sign-off's extraction reads
these paths worse. On xbar_20 the same shift path stood at +5.3 ps, and setup at +0.8 ps. The
cure is a larger setup margin in the routed repair and a larger shift-hold target for the
delay cells, set from these offsets; it was not made or run.

Not run
-------

- No clean ``make signoff`` of commit 415e2e9 or later, and no ``make handoff`` of xbar_22 or
  xbar_23.
- ``signoff run --release``, at either level. A release run compares its figures with
  ``runs/signoff.csv`` and cannot write it, so it must follow a recording run; the top has open
  items, and the 22 minutes of the partition's run, which has none, went to the top's misses.
- The shift window and flat timing of xbar_22, and the routing check and hand-off views of
  xbar_22.

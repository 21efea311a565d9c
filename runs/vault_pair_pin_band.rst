vault_pair: pin band (runs vault_pair_10, xbar_14 and xbar_15)
===============================================================

Run xbar_11, the top's signed-off layout, ends with 8 router violations, and its first detailed
route with 70. This record covers their cause at the partition's pin band, the fix in the
partition's flow and abstract (run vault_pair_10), the top rebuilt on it (run xbar_14), and a
scan placement fix that the rebuilt top needed (run xbar_15). The figures before are those of a
clean build of commit 4cd74be, whose flow is that of the current head: the partition's
signed-off layout and run xbar_11, figure for figure.

The markers
-----------

The 8 final markers are one fault repeated at each of the eight partitions, at the same offset:
M5 metal spacing just east of the pin ``spine_data[42]``, 0.084 um below the partition's north
edge, between the top's wire onto the pin and the partition's abstract.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:net17088 inst:u_pair0
       bbox = (24.9360, 133.2960) - (24.9720, 133.3800) on Layer M5
   ...
   violation type: Metal Spacing
       srcs: net:net17627 inst:u_pair7
       bbox = (463.4160, 133.2960) - (463.4520, 133.3800) on Layer M5

Of the 70 after the first detailed route, 19 lay on the partitions' north edge at the same pin:
M6 shorts, spacing and end-of-line markers where the top had reached the pin from M6 inside the
partition's outline (``u_pair1``, ``u_pair2``, ``u_pair4``, ``u_pair6``), and the M5 marker
above at the other four. The routed repair's rounds moved those wires onto M5 and left the 8.
The other 51 stood between the top's own nets (cut spacing, end-of-line rules and shorts, from
just above the row to y = 245 um) and were mended by those rounds.

Cause
-----

The abstract writer grows the partition's shapes to merge them, and in the 0.54 um band between
the core and the north edge it wrote one M5 obstruction from x = 0.672 to 58.008 um over the
whole band, over the pins too. Exact shapes, written without growth from the same layout, showed
what it had merged. At the north edge 25 M5 and 296 M3 wires of the partition's own ran on the
track next to a pin, 0.024 um (M5) or 0.018 um (M3) from it, alongside the pin or within two
pitches of its inner end, and at the south edge 9 and 14. A top wire that lands on such a pin has
no room for its end-of-line rule or for a patch wider than the pin. An exact abstract alone had
routed clean once (run xbar_a1), but with those wires in place the top's access depended on where
the router chose to land.

Fix
---

Before global routing, the partition's flow places a routing keep-out on the pin's own layer on
the track to either side of every pin, over the pin's length and two track pitches more, found
from the pins themselves (``pin_keepouts`` in ``flow/lib/keepouts.tcl``, 2,168 keep-outs). They
stay through detailed routing and the routed repair and are removed before the final layout is
written. The abstract is written with no growth (``-bloat_factor 0``), so the top sees the
band's shapes as routed, with the closed core above M1 to M6 as before. On the new abstract no
partition shape stands within one track of a pin inside the keep-out depth, against 344
before.

The top rebuilt on it (run xbar_14) routed with no router violation, but its clock check failed:

.. code-block:: text

   FAIL: VCLK7 FF skew 64.2 ps (limit 60), insertion 142.4 to 206.6 ps (limit 380), 264 top pins, 1 partition pins

The new partition moved the top's placement, and with it the order of the scan chains. The last
vault strip flop of chain 7 now fed a core flop north of the partition row, and the timing-driven
placement took the lockup latch between them to that flop, 131 um north of the strip, because it
does not see the latch's clock net. The latch takes the clock of ``u_strip7``'s flit gate, so the
clock stage ran that gated tree up the 4 um channel east of ``u_pair7`` and left the gate there
(x = 512.8, y = 72.6 um). VCLK7's tree grew from 264 um of wire (xbar_11) to 563 um, and the 128
``vault0_flit`` registers behind that gate came about 60 ps later than the other strips'
registers. The top's placement now sets each lockup latch at the register that launches into it,
through the placer's repeaters, before legalizing (``flow/xbar/place.tcl``). In run xbar_15 the
latch stands in the strip and VCLK7's tree has 236 um of wire.

Results
-------

``make vault_pair xbar VAULT_PAIR_THREADS=4 XBAR_THREADS=4`` and ``make flow-gate``. Setup at SS
and hold at FF, in ps, from each stage's corner report; shift hold from the flow gate (register
pins) and from the flow's shift timing (output ports, which the gate leaves to sign-off).

===========================================  =================  =================
partition figure                             signed-off layout  vault_pair_10
===========================================  =================  =================
setup SS / FF, final                         +5.3 / +73.0       +6.0 / +72.7
hold SS / FF, final                          +17.8 / +7.9       +22.7 / +7.9
router violations, route / final             0 / 0              0 / 0
global-route overflow                        0                  0
hold buffers, share of cell area (cells)     3.96% (1,950)      3.93% (1,937)
standard cells, cell area                    21,196, 2,949 um2  21,183, 2,948 um2
SLVT share                                   30.36%             30.37%
VCLK skew SS / FF                            46.3 / 35.5        46.4 / 35.3
===========================================  =================  =================

===========================================  ===============  ===============  ===============
top figure                                   xbar_11          xbar_14          xbar_15
===========================================  ===============  ===============  ===============
setup SS, placed                             -221.0           -35.7            -35.7
setup SS, global route / routed / final      -32.4 / +38.3    +4.4 / +36.9     +46.8 / +61.1
                                             / +39.4          / +36.8          / +60.6
setup FF, final                              +149.7           +172.2           +151.5
hold SS / FF, final                          +24.6 / +11.9    +23.0 / +12.0    +25.9 / +9.4
router violations, route / final             70 / 8           0 / 0            0 / 0
global-route overflow (flow gate)            20,299           15,465           14,413
shift hold, register pins, SS / TT / FF      +19.0 / +10.1    +9.5 / +16.0     +10.6 / +17.0
                                             / +11.9          / +10.4          / +12.0
shift hold, output ports, FF (flow timer)    -25.4            -59.2            -83.8
hold buffers, share of cell area (cells)     2.89% (4,818)    3.52% (5,463)    2.97% (4,742)
SLVT share                                   30.00%           25.42%           23.05%
VCLK7 skew FF                                39.7             64.2 (fails)     39.6
design area                                  73,318 um2       72,813 um2       72,855 um2
===========================================  ===============  ===============  ===============

The top's placement moved with the partition: setup after placement reads -35.7 ps where it read
-221.0, and the final setup margin at SS is +60.6 ps, 21.2 ps more than on xbar_11. Functional
setup did not get worse, so no run was made to split the effects of the keep-outs and the
abstract. Hold at FF fell by 2.5 ps and still passes. The flow's timer reads the vault outputs'
shift hold at -83.8 ps at FF (``vault0_valid`` from ``u_strip0.vault_valid[0]``), against -25.4 ps
on xbar_11. The flow times an output against the late arrival at its reference register and
sign-off against the early one. Sign-off passed xbar_11's outputs, and its report on xbar_15
(next section) names only input paths among the worst.

Sign-off's timing
-----------------

``signoff run signoff/vault_pair.toml --only slack,electrical -j 4`` passes both groups on
vault_pair_10, in both modes at SS, TT and FF (setup +6.7 ps, hold +7.5 ps; the signed-off layout
read +6.1 and +6.5 ps):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 100 s
   figures: period_ns=0.709 setup_slack_ns=0.006685 hold_slack_ns=0.007506

``signoff run signoff/xbar.toml --only slack -j 4`` on xbar_15 (1,363 s) passes functional setup
(+62.1 ps at SS) and hold (+10.1 ps at FF) and fails shift-mode hold. The worst paths that its
reports list are all held input ports into their first register:

.. code-block:: text

   fail hold/shift/SS: -0.015481 ns (at least 0), vault6_credit to u_strip3.pair_credit[0]$_DFF_P_/D; 75 of 32272 endpoints miss, by 0.376 ns in all
   fail hold/shift/TT: -0.010501 ns (at least 0), vault6_credit to u_strip3.pair_credit[0]$_DFF_P_/D; 12 of 32272 endpoints miss, by 0.0495 ns in all
   fail hold/shift/FF: -0.013568 ns (at least 0), crst_n to core_rst_pin$_DFF_P_/D; 2 of 32272 endpoints miss, by 0.01675 ns in all

The flow's shift timing reads the worst of these (``vault6_credit`` into
``u_strip3.pair_credit[0]``) at +10.6 ps at SS, so the routed repair did not pad it. On xbar_11
the flow's worst shift hold at SS was below sign-off's (+19.0 against +22.4 ps), and on xbar_15
it is 26 ps above it. The cause of that difference was not found, and this miss is listed in
``signoff/pending`` (``xbar:slack``). The same run's reports also show slew over the 320 ps limit
at SS on the SI pin of ``u_link1.u_receive.buffer_wdata[16]`` (357 ps), at the end of a 181 um
wire from the repeater after ``scan_in[3]``, and by up to 3.9 ps at five repeaters of the
``scan_en`` tree. The flow's own slew report is clean. Sign-off's electrical group then failed on
the same six pins and on one unbuffered scan input, whose cause was not looked into:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 1365 s
   fail slew/func/SS: 6 pins over; worst u_link1.u_receive.buffer_wdata[16]$_DFF_P_/SI 0.3572 ns (at most 0.32), rebuffer3480/A 0.3239 ns (at most 0.32)
   fail slew/shift/SS: 6 pins over; worst u_link1.u_receive.buffer_wdata[16]$_DFF_P_/SI 0.3572 ns (at most 0.32), rebuffer3480/A 0.3239 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]

Not checked
-----------

Neither layout has been through the whole sign-off: only the groups named above were run. Flat timing was not rerun. CI (``make ci``) was not run on
this change. The router's violations were counted by the flow's own reports, and no DRC deck was
run on the merged GDS.

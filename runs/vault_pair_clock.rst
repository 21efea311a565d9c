vault_pair: clock trees
=======================

The three trees are built from the placed layout under a skew bound of 15 ps with SLVT
buffers (BUFx4 to BUFx16f) on M5 wire estimates. Before the build the queue macros' clock
pins are taken off their gates, so the builder balances registers alone. After it they are
put back, and each macro gate is hung on the register tree where the macros' clock leads the
mean register latency, because the registers that launch the macros' address and data then
meet the macros' 50 ps hold with fewer buffers. Ports are then timed from the built tree, and
setup and hold are repaired at SS and FF together.

The first try left each macro gate (ICGx1) driving its column of four macros, 112 um of wire,
alone. The macros' clock came at about 1,000 ps against 140 ps at the registers, and hold
repair stopped at its buffer cap (RSZ-0060) after 1,900 buffers. A stronger gate (ICGx8DC) and
a BUFx12f beside each macro's clock pin brought the macros to 135 to 172 ps at SS. The gate
search was then kept off the port's own net: hung there, a gate's wire slowed the whole core
tree from 155 to 199 ps.

.. code-block:: text

   [INFO CTS-0901]  Latency 156.5 - 161.8 ps, skew 5.4 ps, largest slew at a register 36.5 ps
   clock: u_port0.u_wclk_gate.u_icg on clknet_0_cclk, its sinks at 168.8 ps (were 266.1), registers at 154.7 ps
   clock: u_port0.u_rclk_gate.u_icg on clknet_0_vclk, its sinks at 170.1 ps (were 247.5), registers at 141.8 ps
   [INFO RSZ-0046] Found 948 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1769 hold buffers.

Of the hold endpoints at FF before repair, 501 are the lane-select registers' D pins and 305
the macros' write data. A spine input reaches its register through one AND-OR gate (12 ps at
FF) and is timed from the mean arrival with no hold budget, while the lane-select registers sit
behind their own gate 10 to 20 ps after the mean. Hanging that gate nearer the root gained
nothing, since it already hangs one buffer below it. The CCLK macros still come 14 to 17 ps
after the mean at SS, so the write pins also take buffers.

==========================  ====================  ====================
figure                      ICGx1 alone           gate, buffers, lead
==========================  ====================  ====================
macro clock, CCLK (SS)      1,059 ps              169 ps
macro clock, VCLK (SS)      1,055 ps              135 to 170 ps
hold buffers after CTS      1,908 (cap reached)   1,769
hold WNS after CTS (FF)     -26.8 ps              +5.6 ps
setup WNS after CTS (SS)    -10.6 ps              +0.2 ps
==========================  ====================  ====================

On the routed layout (extracted, one corner a session):

=======  ======  ===================  ===================  ==========
clock    corner  insertion            skew (limit)         registers
=======  ======  ===================  ===================  ==========
CCLK     SS      143.2 to 161.4 ps    18.1 ps (120)        2,053
CCLK     FF      85.7 to 105.8 ps     20.1 ps (120)        2,053
VCLK     SS      101.2 to 127.6 ps    26.5 ps (60)         552
VCLK     FF      61.9 to 83.2 ps      21.3 ps (60)         552
RCLK     SS      61.9 to 63.5 ps      1.6 ps               146
SCLK     SS      61.9 to 161.4 ps     99.5 ps (120)        2,751
=======  ======  ===================  ===================  ==========

Hold buffers came to 5.8% of cell area (2,502 cells, 169.9 of 2,936 um2) and SLVT to 27.3%
of cells. scan_en keeps the buffer tree that placement's repair gave it. Not done: clocking
the lane-select registers ahead of the mean, which would spare most of the spine's hold
buffers, and a check of clock-pin slew, since the constraints set no clock-path slew limit.
In a rerun from make the clock stage ended with hold at -20 ps (SS) and -15 ps (FF), which
global route's repair closed.

Lane-select gate without its root buffer
----------------------------------------

About half of the partition's hold cells (1,251 of 2,232) stood between the spine pins and the
lane-select registers' D pins. A spine input reaches its register through one AND-OR gate and
is timed from the mean register arrival with no hold budget, while the tree builder put the
lane-select registers about 10 ps after the mean, because below their clock gate it built
a root buffer and three more levels. The gate already hangs on the root net, so the clock
stage now takes that root buffer out and lets the gate drive the next level itself.

Two variants were tried on the routed layout:

- The root buffer out, the gate upsized to ICGx8DC, and the queue write registers delayed
  18 ps (FF) by a buffer in front of their gate so that the macros' write clock leads them.
  Hold cells fell only to 2,126 (4.40%): the macro write pins kept 374, and the term-to-write
  registers and their scan inputs took 569 new ones. The write registers came 35 ps late at
  SS, so SCLK skew at SS reached 130.8 ps (limit 120), and setup at SS fell to -29.3 ps on
  the lane-select gate's enable check, whose setup grows with the gate's size. Dropped.
- The root buffer out alone, the gate kept at its size. Kept.

.. code-block:: text

   clock: u_port0.u_write.u_select.u_data_gate.u_icg drives its tree directly, its sinks at 177.9 ps (were 173.8)
   clock: u_port1.u_write.u_select.u_data_gate.u_icg drives its tree directly, its sinks at 166.6 ps (were 173.0)
   PASS  slack        36 of 36 items passed, 91 s
   PASS  clocks       16 of 16 items passed, 272 s

The estimates at placement show little gain, but on the extracted layout the lane-select
registers now sit 0 to 9 ps ahead of the mean at SS and 3 to 8 ps ahead at FF, against about
10 ps behind before. Sign-off's slack, electrical, clocks and routing groups pass:

===============================  ========================  ========================
sign-off figure                  root buffer               gate drives its tree
===============================  ========================  ========================
setup, func SS / TT / FF         +1.6 / +51.4 / +71.6      +3.1 / +58.6 / +83.5
hold, func SS / TT / FF          +24.9 / +14.3 / +7.8      +21.3 / +12.4 / +6.9
setup, shift SS / TT / FF        +2,230 / +2,305 / +2,345  +2,259 / +2,326 / +2,360
hold, shift SS / TT / FF         +22.4 / +11.3 / +3.0      +20.5 / +10.5 / +2.8
clock-pin slew at TT (limit 60)  21.3                      22.0
hold cells (share of area)       2,231 (4.93%)             2,036 (4.43%)
hold cells, spine to select      1,251                     1,074
hold cells, macro write data     499                       493
SLVT share of cells              27.19%                    26.40%
===============================  ========================  ========================

All figures are in ps. The worst functional setup is still the spine's destination bits into
the lane-select gate's enable (+3.1 ps at SS): the gate is clocked at the root, about 100 ps
before the registers, while the spine arrives 0.65 of the period after the mean. That check,
and the destination bits' fan-out to 256 AND-OR gates, are what keep the lane-select
registers from moving further ahead. The macros' write clock still trails the far macros of
each column, so their write pins keep their hold cells. Not run here: the function, layout,
drc, lvs, power and ir groups.

Macro gates among their buffers
-------------------------------

Each macro clock gate stood where placement had left it, at the south end of its column, and
drove the four macro buffers over up to 85 um of wire. The far macros were clocked up to
25 ps after the near ones, and 7 ps after the write-data registers at FF, so their write pins
kept about 500 hold cells. The clock stage now stands each macro gate at the centre of the
buffers that it drives before the tree is legalized, and then hangs it on the tree as before.

.. code-block:: text

   clock: u_port0.u_wclk_gate.u_icg on clknet_0_cclk, its sinks at 139.7 ps (were 258.5), registers at 158.2 ps
   clock: u_port1.u_wclk_gate.u_icg on clknet_0_cclk, its sinks at 143.5 ps (were 261.4), registers at 158.2 ps

The write clock now leads the registers by 15 to 18 ps at SS, and the write pins need 128 hold
cells instead of 493. The lane-select registers of port 0 came out 3 ps after the mean at FF
this time (port 1 1.5 ps ahead), so the spine took more hold cells than in the previous run,
and the total share fell only a little. Functional setup at SS rose to +5.4 ps at sign-off, while
the flow's own extraction read -0.1 ps on the same enable check. A larger lane-select gate
(ICGx5, whose enable setup matches ICGx3's) was also tried with this change: 2,139 hold cells
(4.51%) and -0.6 ps setup in the flow, so it was dropped.

===============================  ========================  ========================
sign-off figure                  gate at its tree          gate centred
===============================  ========================  ========================
setup, func SS / TT / FF         +3.1 / +58.6 / +83.5      +5.4 / +64.1 / +80.6
hold, func SS / TT / FF          +21.3 / +12.4 / +6.9      +22.0 / +13.2 / +7.2
setup, shift SS / TT / FF        +2,259 / +2,326 / +2,360  +2,231 / +2,308 / +2,348
hold, shift SS / TT / FF         +20.5 / +10.5 / +2.8      +20.2 / +11.2 / +1.7
clock-pin slew at TT (limit 60)  22.0                      21.6
hold cells (share of area)       2,036 (4.43%)             2,108 (4.39%)
hold cells, spine to select      1,074                     1,497
hold cells, macro write data     493                       128
SLVT share of cells              26.40%                    24.96%
===============================  ========================  ========================

All figures are in ps. Sign-off's slack, electrical, clocks and routing groups pass. The
lane-select registers' arrival still moves by several picoseconds from one tree to the next,
and each picosecond there is worth about a hundred spine hold cells. Not run here: the
function, layout, drc, lvs, power and ir groups.

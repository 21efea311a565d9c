Threshold refinement after release 1.2
======================================

Release 1.2 missed its partition leakage target: 609.7 uW of logic leakage at SS against
565.6 uW, 25% under release 1.1's 754.2 uW (record "Power recovery for release 1.2"). This record
finds what held the threshold recovery back, adds a refinement pass to it, and follows the pass
through both levels. The release run of the result is in record "Release 1.3". A trial of port
buffers at the top's ports, made beside it, is at the end.

What the stepped recovery left
------------------------------

Stage ``5_4_leakage`` raises cells in steps of slack (100, 60, 40, 25 and 15 ps over a 12 ps setup
margin) and, after each step, takes back every raised cell on a path that ends under a margin and
freezes it for good. A cell taken back while many of its neighbours were raised stays at its first
threshold even where, alone, it fits. A session on release 1.2's partition (vault_pair_15, routed,
SS with the flow's extraction) listed every SLVT and LVT cell with the worst setup slack at its
outputs, and what raising it by one threshold would give back at SS (the cells' Liberty values):

==========================================  =====  ==========================
SLVT cells outside the clock network and    cells  leakage given back by LVT
the held registers, by worst setup slack
==========================================  =====  ==========================
under 12 ps                                 289    28.9 uW
12 to 27 ps                                 2,414  204.4 uW
27 to 60 ps                                 1,235  92.1 uW
60 ps and more                              91     6.3 uW
==========================================  =====  ==========================

The clock network's 242 SLVT cells (72 uW) and the 209 registers of the shift-hold tables and
the synchronizers (33 uW) are left out, as in the stepped recovery.

The refinement
--------------

``vt_refine`` (``flow/lib/vt_recover.tcl``) runs after the steps. In rounds, it lists every
candidate with at least the setup margin at its outputs, and from the most slack down it raises one
cell at a time and keeps the swap only where the worst setup slack at the cell's outputs and at the
outputs of every driver of its inputs keeps 12 ps, and, for a register, its own inputs keep 12 ps
of setup and 6 ps of hold. A swap keeps the footprint and changes only the cell's delay, its output
edge and its input capacitance, so every path that it can move passes through the cell or through
a driver of its inputs. At the end it takes back any raised cell at a pin over its slew or
capacitance limit, and any raised cell on a path that still ends under a margin, until none is
left. Three rounds ran; the third raised none.

First run, every cell a candidate (vault_pair_16): the pass raised 2,197 cells in 97 s (2,202, five taken back) and the
partition's logic leakage at SS fell to 516.1 uW, and its whole sign-off passed (29 checks, setup
+4.1 ps, hold +7.8 ps). But the pass also raised cells between the ports and the first registers,
whose paths meet budgets with 12 ps and more to spare. The partition's slow timing view then asked
up to 44.1 ps more setup at the spine inputs (``spine_data[774]``; 7.0 ps more on the mean of its
1,100 input pins), and the top, whose closest paths are the spine's into the partitions, paid for
it (run xbar_39, every top stage rebuilt):

=================================  ==============================  ==============================
top                                xbar_37 (release 1.2)           xbar_39 (on vault_pair_16)
=================================  ==============================  ==============================
global route, after repair, SS     +12.8 ps                        -52.4 ps
detailed route                     clean                           363 violations left, closed by
                                                                   the routed repair
routed repair, SS setup            +25.0 ps (one round)            +18.9 ps (two rounds)
cells                              64,032                          68,631
logic leakage at SS                1,316.9 uW                      1,623.0 uW
=================================  ==============================  ==============================

Second run, with the port paths held (vault_pair_17): ``vt_port_cells`` lists every cell that an
input port reaches, or that reaches an output port, up to and including the first or last
registers, and the pass leaves them as they are. It raised 1,697 cells (1,699, two taken back).
The partition's timing views of SS, TT and FF differ from release 1.2's (a ``diff`` of each pair)
only in the minimum period of ``cclk`` and ``vclk``, which the internal paths set (at SS 705.1
and 787.8 ps, against 705.1 and 787.2 ps); every arc and pin capacitance is equal. The top's stages up to the routed repair then gave release 1.2's
figures exactly, and the pass runs at the top too, with the top's port paths also held, so that
the top's views keep their arcs (run xbar_40: 3,084 cells raised, 3,090 less six taken back).

==================================  ===============  ===============  ===============
logic leakage (cells' Liberty)      release 1.1      release 1.2      after refinement
==================================  ===============  ===============  ===============
partition, SS                       754.2 uW         609.7 uW         537.0 uW (-28.8%)
partition, TT / FF                                   94.2 / 60.0 uW   82.1 / 52.2 uW
partition, SLVT share of cells      29.13%           21.00%           16.67%
top, SS                             3,345.3 uW       1,316.9 uW       1,146.5 uW (-65.7%)
top, TT                                              200.5 uW         172.1 uW
==================================  ===============  ===============  ===============

Sign-off on the two layouts
---------------------------

A whole sign-off of vault_pair_17 (``signoff run signoff/vault_pair.toml -j 6``, 25 min) gave
SIGNOFF PASS with 29 checks: setup +4.1 ps, hold +3.6 ps (worst of both modes and all corners,
release 1.2's figures), power 26.11 mW at TT. Sign-off's slack and electrical checks alone on
xbar_40 (``--only slack,electrical``, 21 min) passed: setup +8.7 ps, hold +9.8 ps. The flow's own
final report of xbar_40 gives +11.3 ps of setup at SS, against 12.0 ps on xbar_37.

Port buffers at the top's ports (trial, not kept)
-------------------------------------------------

The top's slow timing view reads back up to 25.3 ps away from the routed top at the link inputs
(``signoff/pending``, ``handoff_view``). The view takes a port's own net as one capacitance at the
pin, and on xbar_37 that net is long: the placer takes the port buffers towards their logic, so the
link inputs' buffers stood 40 to 90 um from their pins (median of each link, up to 132 um) and the
ring outputs' up to 192 um. A trial in the placement stage moved every port buffer onto its port
after the timing-driven placement, before the repair and legalization that follow.

Run xbar_38 put 3,041 port buffers at their ports (the farthest moved 199.3 um) on the views of
vault_pair_16. Its placement timed better (-97.8 ps at SS against -166.6 ps on xbar_37), but the
global route's repair ended at -40.1 ps, the detailed route left 2,121 violations (more nets than
tracks at (70.7, 135.3) um and along x = 260 to 266 um at the partition row's north edge), and the
routed repair undid four of its six rounds for the violations they brought, ending at -9.4 ps
with 14 pins at a limit. The run was stopped there. Since xbar_39, without the port buffers but on
the same partition views, also left the detailed route unfinished, xbar_38 does not separate the
two causes.

Run xbar_41 repeats the trial on vault_pair_17's views, with the refinement, from commit fdce144
with the placement stage's change alone (3,055 port buffers moved, the farthest 201.0 um). Beside
xbar_40, which differs from it in that change alone:

======================================  ======================  ======================
top, SS unless named                    xbar_40 (release 1.3)   xbar_41 (port buffers)
======================================  ======================  ======================
placement, CCLK                         -166.6 ps               -151.1 ps
first global route                      -104.9 ps, 4,392        -169.6 ps, 4,101
                                        tracks over             tracks over
global route, after repair              +12.8 ps                +17.9 ps
detailed route                          +5.3 ps, clean          +39.4 ps, clean
routed repair                           +25.0 ps                +39.5 ps
final (after threshold recovery)        +11.3 ps                +11.5 ps
hold, FF, final                         +8.3 ps                 +9.5 ps
cell area                               72,632 um2              72,732 um2
logic leakage at SS                     1,146.5 uW              1,171.3 uW
shift-window pads on core or ring pins  7 buffers (u_pair4 to   5 buffers (u_pair5 to
                                        u_pair7)                u_pair7)
CCLK / RCLK skew at SS, own check       115.1 / 108.4 ps        108.9 / 69.5 ps
slow view read back, checks over 12 ps  145 (worst 25.3 ps)     33 (worst 16.9 ps)
fast view read back                     all within 12 ps        all within 12 ps
======================================  ======================  ======================

The xbar_40 column's clock skews and read-backs are release 1.2's, whose layout xbar_40 repeats
up to the threshold recovery; the release run of release 1.3 gives its own (record "Release
1.3"). With the buffers at the ports, the slow view's read-back misses shrink from 145 to 33
checks, all at link inputs, and from 25.3 to 16.9 ps; it still misses, so the port net's length
was not the whole cause.

Sign-off's slack and electrical checks alone on xbar_41 (``--only slack,electrical -j 4``, 20
min) passed, with setup +4.2 ps and hold +4.2 ps (shift mode, FF), against +8.7 and +9.8 ps on
xbar_40. The change is not kept: it leaves the slow view's misses open, and the sign-off margins
of the one layout tried came out about half of xbar_40's. The placement stage's change is kept as
``runs/port_buffers.patch`` (``git apply`` on commit fdce144 rebuilds xbar_41).

Why the shift-window pads land on core and ring pins
----------------------------------------------------

Record "Power recovery for release 1.2" traced xbar_37's pads on the eastern partitions' core and
ring pins to the vault muxes' long SCLK legs. A session on xbar_37's clock-stage and routed
databases (xbar_40 is the same layout there) timed SCLK at SS at the SCLK input (B1) of each clock
mux, with the test mode set: on the clock stage's placement estimates, on the global routes'
estimates (the route stage's own setting, routed afresh) and on the extracted routed wires.
Relative to the core mux:

=====  =========  ==================  ==================  ==================  ==========
mux    leg cells  placement estimate  global-route est.   extracted, routed   extracted
                                                                              less placement
=====  =========  ==================  ==================  ==================  ==========
cclk   6          0 (453.7 ps)        0 (522.0 ps)        0 (414.8 ps)
rclk   8          +45.7               +43.2               +46.0               +0.3
vclk0  4          +180.1              +176.4              +153.2              -26.9
vclk1  3          +149.7              +148.2              +125.4              -24.3
vclk2  7          +163.8              +155.4              +150.2              -13.6
vclk3  10         +178.8              +165.3              +175.4              -3.4
vclk4  14         +169.5              +160.9              +192.6              +23.1
vclk5  18         +191.9              +180.1              +231.8              +39.9
vclk6  17         +200.5              +200.7              +241.7              +41.2
vclk7  16         +180.8              +177.8              +219.3              +38.5
=====  =========  ==================  ==================  ==================  ==========

Both estimates read the wires slower than extraction does, and the legs whose delay is mostly
buffers (the eastern vault legs, 14 to 18 BUFx2 each) lose less than those whose delay is mostly
wire. Balanced on estimates, the eastern vault pins therefore come out 38 to 41 ps late against
their copies' core and ring pins once routed, and the routed repair, which only adds delay, pads
the early core and ring pins, which the functional clocks pass. The leg cells stand within 3.8 um
of each other, so legalization is not the cause. Balancing on global routes would not help
either: they share the estimate's error. A cure is to trim the late legs on the extracted routed
wires, in the routed repair, and to time the shift mode's hold again afterwards, since a vault
leg's registers then launch earlier; it is not made here.

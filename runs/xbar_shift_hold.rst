xbar: shift-mode hold (runs xbar_10, xbar_11 and xbar_a1)
=========================================================

The whole sign-off of run xbar_10 failed only shift-mode hold: -97.3 ps at SS (78 endpoints),
-76.0 ps at TT and -67.4 ps at FF (121 endpoints). The flow repaired hold in the functional mode
only. This record covers the cause, the routed-repair stage that pads these endpoints (run
xbar_11, the top's current layout) and a trial of an exact partition abstract (run xbar_a1).

Cause
-----

In shift every one of the fourteen trees runs on SCLK through its clock mux, so three kinds of
path that the functional repair never sees are timed as same-clock paths (sign-off's shift
reports of xbar_10, endpoints under 0 ps):

=====================================================================  =====  =====  =====
endpoints, by kind                                                        SS     TT     FF
=====================================================================  =====  =====  =====
held input pins into their first register (``ring_in_data``, resets)     60     59     54
register to register: crossings into a synchronizer's first stage and
the ring's held counters                                                  16     27     65
scan chain SI paths from ``scan_in``                                       2      2      2
=====================================================================  =====  =====  =====

The worst is ``rrst_n`` into ``u_ring_reset_sync.stage1_n``: the tester drives the pin from the
shift clock's mean arrival (649 ps at SS on sign-off's reference register), and the ring's tree
clocks the synchronizer 125 ps later. In the functional mode that path is a reset crossing with
a bound and no hold check, so nothing padded it. A shift-mode hold repair in the same session as
the functional one (both modes as scenes) was tried on xbar_10's routed layout: it inserted
6,585 buffers, mostly for misses that sign-off does not see, since with several corners in
one session the shift-mode port budgets differ from sign-off's (next section).

The router's shift timing against sign-off's
--------------------------------------------

The shift SDC times the ports from the register nearest the mean SCLK arrival. With several
corners in one session, the constraint helper picks one register for all corners, and on
xbar_10 that put the FF reference 45 ps away from the FF mean, so 1,758 ``vault*_flit`` outputs
read -25 ps that sign-off, one corner a session, reads at +20 ps. The flow therefore times the
shift mode in a session of its own for each corner (``flow/xbar/shift_hold.tcl``).

Even then, the router's timer and sign-off's read output ports differently: for an output's
hold check the router's takes the late clock arrival at the reference register, sign-off's
the early one. On xbar_10's final layout (run by the shift check against sign-off's reports of
the same layout):

==============================  ==========================  ==========================
router minus sign-off (ps)      output ports                register pins
==============================  ==========================  ==========================
SS                              -100.7 to -91.6 (1,051)     -6.6 to +14.0 (94)
TT                              -50.6 to -45.1 (1,223)      -23.6 to +10.9 (734)
FF                              -47.4 to -41.8 (2,079)      -13.0 to +9.6 (2,086)
==============================  ==========================  ==========================

(counts are the endpoints under 20 ps in the router's reading). Sign-off passes every output
port, and the padding leaves them out; it pads register pins only, to 12 ps in the router's
reading.

The padding stage (run xbar_11)
-------------------------------

``make xbar`` now runs the shift check on the routed layout at SS, TT and FF, and the routed
repair stage (``flow/lib/shift_pad.tcl``) gives each register pin under 12 ps a chain of delay
cells. A round puts one cell on each pin still short, legalizes the new cells with every other
cell held, extracts and takes off each cell's early delay, at SS and, for FF and TT together,
at FF. Then the usual routed repair runs and routes what changed. On xbar_11 (the same layout
as xbar_10 up to the routed stage):

.. code-block:: text

   shift_pad: 705 register pins under 12 ps, 2077 output ports left to sign-off
   shift_pad: round 1 put 705 cells, 75 pins still short
   shift_pad: round 2 put 75 cells, 4 pins still short
   shift_pad: round 3 put 4 cells, 0 pins still short
   shift_pad: 784 delay cells on 705 pins

475 HB1, 149 HB2, 50 HB3 and 110 HB4 cells; ``u_ring_reset_sync.stage1_n`` took three HB4
(99.7 ps short at SS, 101.1 at FF). The per-pin table is ``reports/5_3_eco_shift_pad.tsv``.

=========================================  ==========================  ==========================
figure (flow)                              xbar_10                     xbar_11
=========================================  ==========================  ==========================
shift hold, register pins, SS / TT / FF    -87.6 / -89.0 / -64.6 ps    +19.0 / +10.1 / +11.9 ps
functional setup SS, hold FF               +39.6 ps, +7.4 ps           +39.4 ps, +11.9 ps
hold buffers (share of cell area)          4,162 cells, 2.45%          4,818 cells, 2.89%
SLVT share                                 30.30%                      30.00%
router violations                          8                           8
=========================================  ==========================  ==========================

The flow gate now has a row for each corner's shift hold at register pins of the final layout
(``flow_xbar_final_shift_hold_*``); on xbar_10's final layout they fail at -87.6, -89.0 and
-64.6 ps. The clock checks of xbar_11 are those of xbar_10.

Sign-off's timing of xbar_11
----------------------------

``signoff run`` with the top's configuration on a copy of xbar_11's final layout (same DEF
bytes as ``build/xbar``), ``--only slack`` and then ``--only routing``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1429 s
   figures: period_ns=0.709 setup_slack_ns=0.042978 hold_slack_ns=0.008428
   PASS  routing      6 of 6 items passed, 811 s
   figures: wire_length_um=1.7012e+06

Worst slack by mode and corner in that run (ps):

=======  ====================  ====================  ====================
mode     SS                    TT                    FF
=======  ====================  ====================  ====================
func     +43.0 / +24.3         +145.0 / +16.5        +178.9 / +11.4
shift    +3,959.9 / +22.4      +4,272.4 / +16.5      +4,444.0 / +8.4
=======  ====================  ====================  ====================

(setup / hold). The worst shift hold is ``u_link2.u_read.u_visible_sync.stage1[2]`` at FF,
+8.4 ps. Sign-off's routing check passes on the layout whose router reports 8 violations at the
partitions' pin band (``flow_xbar_eco_drc`` in ``signoff/pending``).

An exact partition abstract (run xbar_a1)
-----------------------------------------

The 8 router violations lie between the top's wire onto each partition's ``spine_data[42]``
and the abstract's obstruction, which merges the partition's own wires in its pin band into one
shape (the abstract's default growth). A trial wrote the abstract with ``-bloat_factor 0``, which
keeps each of the partition's shapes as it is, and rebuilt the top on it (``make xbar
XBAR_BUILD=build/xbar_a1``):

=========================================  ==========================  ==========================
figure (flow)                              xbar_11                     xbar_a1
=========================================  ==========================  ==========================
adjusted-capacity overflow, first route    20,299 tracks               13,954 tracks
setup SS at global route / routed / final  -32.4 / +38.3 / +39.4 ps    -63.5 / -9.7 / +3.1 ps
router violations after routing / final    70 / 8                      384 / 0
shift delay cells                          784 on 705 pins             2,227 on 1,182 pins
shift hold, register pins, SS (final)      +19.0 ps                    -11.3 ps
hold buffers, SLVT                         2.89%, 30.00%               3.74%, 31.21%
=========================================  ==========================  ==========================

The exact abstract clears the router's violations, but it moved the placement and global route
enough to cost 36 ps of setup margin, and a later repair of xbar_a1 took one padded input path
(``link3_data[131]`` into ``u_link3.u_receive.beat_data[131]``) back under zero. xbar_11 stays
the top's layout; the exact abstract is the next step for the router's violations, with the
shift check rerun after the last repair.

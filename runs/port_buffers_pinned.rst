Port buffers at the pins
========================

The top's slow timing view reads back more than 12 ps away from the routed top at 145 link-input
checks on release 1.3's layout (run xbar_40; ``signoff/pending``, ``handoff_view``). Run xbar_41
(record "Threshold refinement after release 1.2") moved the port buffers onto their pins and left
33 checks open, without finding why. This record finds the cause of both, and tries a change that
brings every port check within 12 ps. The change is not in the flow.

All runs here were made on 2026-12-27 from commit fdce144 (release 1.3) on vault_pair_17's views,
the top with 8 threads: xbar_40 rebuilt from RTL (its flow figures equal run xbar_40's), xbar_41
from ``runs/port_buffers.patch`` (its flow figures equal run xbar_41's), and xbar_42 and xbar_43
as below. Each read-back is ``make handoff``
then ``make handoff-check-view`` (SS). The paths were read with ``report_checks -from`` the port,
``-format full_clock_expanded``, once on the routed top and once through the view, in the
read-back's own sessions.

Why the view reads a link input late
------------------------------------

On xbar_40, ``link3_data[14]`` enters at the west edge and its net runs 121.5 um to its buffer
``input831`` (BUFx2), which stands 38 um from the register ``u_link3.u_receive.beat_data[14]``.
The net holds 32.4 fF. At SS, setup:

============================================  =============  ==============
step                                          routed top     through view
============================================  =============  ==============
signed-off driver (BUFx4) into the port net   22.3 ps        59.2 ps
port to register, less clock, plus setup      22.3 ps        10.7 ps (arc)
sum                                           44.6 ps        69.9 ps
============================================  =============  ==============

The view takes the whole net as one capacitance at the pin, so the outside driver sees all
32.4 fF with no resistance between (+36.9 ps). The arc, characterized from an ideal edge at the
pin, comes out 11.6 ps shorter than the routed path, whose wire the driver's own waveform enters.
Net, the view reads setup 25.3 ps worse and hold 18.9 ps better; ``link2_data[210]`` (118 um to
its buffer) splits the same way (driver 26.9 against 51.6 ps). Every one of the 145 checks is a
link input with a long port net: on xbar_40 the link inputs' first cells stand a median 62.4 um
and up to 132 um from their pins.

Why xbar_41 left 33 checks
--------------------------

xbar_41 moves the buffers named by ``buffer_ports`` (``input<N>``, ``output<N>``). But the
timing-driven global placement that follows ``buffer_ports`` replaces some of them with buffers
of its own: on xbar_40 and xbar_41 alike, 174 and 169 link inputs reach a ``rebuffer<N>`` cell
first, and xbar_41 leaves those where the placer put them. ``link2_data[72]``, the worst of the 33
(16.9 ps), reaches ``rebuffer3913`` (BUFx5) 95.5 um from its pin on both layouts, through 23.6 fF,
and the second worst, ``link2_data[69]``, reaches ``rebuffer3909`` 96.1 um from its pin. Moving
these buffers too closes every check (xbar_43).

Three trials
------------

- xbar_42: xbar_41's change, and each moved buffer's port net marked do-not-touch
  (``setDoNotTouch``), so that later repairs do not rebuffer it. 29 checks stay open, up to
  16.8 ps: the placer's buffers, not the later repairs, are the cause. The stage keys hash
  ``placed.def``, which holds no do-not-touch mark, so the clock stage was started by hand by
  removing its key; a change to the mark alone does not rebuild the later stages.
- xbar_43: every port whose net reaches a single buffer (BUF or HB cell, whatever made it) gets
  that buffer at its pin, and the port net is marked do-not-touch. 3,250 buffers moved (the
  farthest 204.0 um); at the end every port net still reaches the cell placed there (685 of them
  resized by the repairs), the link inputs' first cells stand a median 4.0 um and at most
  22.4 um from their pins, and the vault and ring ports' at most 1.7 um.
- xbar_44: xbar_43, and the routed repair pads the ring node's held word (``u_ring_node.held*``)
  to the crossings' target of 25 ps in place of 12 ps (below). It changes the stages from the
  routed repair on.

=====================================  =================  ================  =================  =================
top (SS unless named)                  xbar_40 (rel 1.3)  xbar_41           xbar_43            xbar_44
=====================================  =================  ================  =================  =================
placement, CCLK                        -166.6 ps          -151.1 ps         -151.4 ps          as xbar_43
first global route, tracks over        4,392              4,101             2,543              as xbar_43
detailed route                         +5.3 ps, clean     +39.4 ps, clean   +14.5 ps, clean    as xbar_43
routed repair                          +25.0 ps           +39.5 ps          +14.0 ps           +14.4 ps, clean
final (after threshold recovery)       +11.3 ps           +11.5 ps          +12.0 ps           +12.0 ps
hold, FF, final                        +8.3 ps            +9.5 ps           +10.1 ps           +10.1 ps
cell area                              72,632 um2         72,732 um2        73,207 um2         73,210 um2
hold buffers, share of cell area       3.30%                                3.55%              3.57%
SLVT share of cells                    6.23%                                8.29%              8.40%
CCLK / RCLK skew at SS (own check)     115.1 / 108.4 ps   108.9 / 69.5 ps   74.8 / 52.6 ps     74.7 / 52.3 ps
shift window, SS / TT / FF             11.3 / 11.2 / 8.9                    5.5 / 17.8 / 18.1  5.5 / 17.7 / 18.3
slow view, checks over 12 ps           145 (25.3 ps)      33 (16.9 ps)      0                  0
sign-off slack, setup / hold           +8.7 / +9.8 ps     +4.2 / +4.2 ps    +4.3 / +0.9 ps     +3.6 / +9.3 ps
=====================================  =================  ================  =================  =================

The sign-off row is the release run's for xbar_40, and ``signoff run signoff/xbar.toml --only
slack,electrical -j 4`` for the others (31 min for xbar_43 and 37 min for xbar_44; both groups
passed, 36 and 13 items); the cells left empty were not measured on that layout, and power was
measured on none of the trials. On xbar_43 and xbar_44 the worst setup is the spine lane into the
easternmost partition, ``u_spine.g_lane[3].u_lane.out_data[23]`` to ``u_pair7/spine_data[791]``
at SS, which the flow's final stage reads at +12.0 ps.

The ring node's held word
~~~~~~~~~~~~~~~~~~~~~~~~~

xbar_43's worst hold is in the shift mode at FF: ``u_link3.u_receive.u_packet_counter.data[5]``
to ``u_ring_node.held[5]``, an SCLK path from the link 3 mux's tree to the ring mux's, +0.9 ps in
sign-off where the flow's own routed shift-hold check read +11.85 ps. The layout tool's timer, on
xbar_43's final database in the shift mode at FF, reads that path at +11.8 ps on the flow's
extraction and at +1.1 ps on sign-off's parasitics of the same layout (``parasitics/FF.spef`` of
its sign-off run), so the 11 ps lie in the extraction, not in the timer: on the flow's parasitics
the launch clock reaches the counter 6.2 ps later (5.1 ps of it on the SCLK wire from
``rebuffer3951`` to the link 3 mux) and the capture clock reaches the ring node 3.2 ps earlier.
One probe that extracted without the flow's timing option read the path at -28.1 ps, so that
option alone does not explain the gap; it was not pursued.

Over all 10,231 endpoints of the flow's shift-hold table at FF, the flow's slack less sign-off's
has a median of 0.3 ps. The largest gaps are the first synchronizer stages of link 0's visible
pointer (16.0 ps), which the flow already pads to 25 ps, and then the 32 data pins of the ring
node's held word, 10.4 to 12.2 ps; no other endpoint is more than 6.0 ps apart, and every
endpoint under 5 ps in sign-off is a held bit. The held word takes
the link units' counters after their handshake, a crossing like the synchronizers', so xbar_44
gives it their target. Its shift hold at FF rises to +9.3 ps in sign-off.

Outcome
-------

With the port nets short, the view reads back within 12 ps at every one of the 6,470 port checks
at SS (14 reset ports timed apart), the first global route runs 1,849 tracks less over, and the
CCLK and RCLK skews fall back from the 120 ps limit: the routed repair's shift-window pads (three
buffers) land on the SCLK legs of ``u_pair0``'s and ``u_pair1``'s vault pins, and none on a
partition's core or ring pin, where xbar_40 has seven. The price on xbar_44 is 5.1 ps of
sign-off setup margin (+3.6 against +8.7 ps), 578 um2 of cells and 2.2 points of SLVT share. The
change is not in the flow in this session, because a release run and its bars would not finish
within it. It is ``runs/port_buffers_pinned.patch`` (placement; ``git apply`` on commit fdce144
gives xbar_43's placed layout byte for byte, its comments differing from the trial's script and
its commands not) and ``runs/ring_held_target.patch`` (routed repair; on top of the first, it
gives xbar_44's final layout byte for byte).

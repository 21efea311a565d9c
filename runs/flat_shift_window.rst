Shift hold inside the partitions: the window between the levels
================================================================

Flat timing of run xbar_11 missed shift-mode hold inside the partitions by 70.4 ps at SS,
68.0 at TT and 67.2 at FF, on the crossings between a partition's core, vault and ring
registers (record "Flat timing across the hierarchy"). The two earlier fixes are recorded in
"Shift hold inside the partitions: trials". This third one makes the shift arrival at a
partition's three clock pins a budget between the levels, and it closes flat timing in both
modes at every corner (runs vault_pair_w1 to vault_pair_w3, xbar_w1 and xbar_w2).

Cause
-----

In shift, SCLK reaches a partition's ``cclk``, ``vclk`` and ``rclk`` pins through three clock
muxes and three trees of the top. Two things set the pins apart. First, the top's shift balance
evens out the mean register arrival behind each mux, and the partition's ring tree was about
75 ps shallower than its core tree at SS, so the top put the ``rclk`` pins that much later.
Second, each pin's SCLK path is some 550 ps long at SS and the three paths share only the
first wires, so the 5% early and late derates part them by about 55 ps in every direction,
which no balance removes. The partition's own sign-off put SCLK on the three pins at one time
and saw neither.

Fix
---

* The partition's clock stage builds the ring tree to the core tree's depth, with buffers ahead
  of its root until the ring registers' mean arrival meets the core registers' at SS (record
  "vault_pair: clock trees"). The vault tree is left as built, because one buffer would carry it
  past the core tree.
* The partition's shift constraints give each pin an early source latency of 0 and a late one of
  its window (``constraints/vault_pair_shift_window.tcl``, by corner). Reconvergence pessimism
  removal takes the window out of the paths within one pin's tree, so it counts only on the
  crossings. The ports keep their budgets: each input's minimum delay takes the window of the pin
  that captures it, and each output's gives back the window of the port budgets' reference
  register, since the top times the ports against its own trees.
* The partition's routed repair times the shift constraints at SS, TT and FF, one corner a
  session, and pads every register pin under 5 ps with delay cells, as the top's does.
* ``make xbar-shift-window`` holds every copy to the window at SS, TT and FF: SCLK, late and
  derated, may reach a capturing pin at most that pin's window after it reaches the launching
  pin, early and derated. Reconvergence pessimism on the shared SCLK wiring is not removed, so
  the check reads a few picoseconds worse than flat timing.
* In shift, the test controller changes every input, scan inputs included, on SCLK's falling
  edge. On xbar_13 a minimum input delay of 0 at the rising edge had the top's repair pad the
  strip's credit registers by up to 122 ps, which cost the credit inputs 20.7 ps of functional
  setup.

The window was set from the top built on the first balanced partition (xbar_w1, on
vault_pair_w2, whose window was a first guess of 60 to 100 ps). Its check read these spreads,
in ps, worst over the eight copies:

===============  =====  =====  =====
launch, capture  SS     TT     FF
===============  =====  =====  =====
vault, ring      130.3  107.4  95.4
core, ring       96.0   66.2   50.3
vault, core      111.4  97.8   89.8
ring, core       77.6   58.9   49.7
core, vault      102.8  55.8   25.9
ring, vault      104.9  60.9   33.8
===============  =====  =====  =====

Each pin's window is the largest spread into it plus 25 ps, for the move that a new top layout
brings, rounded up to 5 ps: ``cclk`` 140 / 125 / 115, ``vclk`` 130 / 90 / 60 and ``rclk``
160 / 135 / 125 ps at SS / TT / FF (the specification's section Clock trees and hold). Flat
timing of xbar_w1 found the partition's crossings 19.4 ps short at FF under the first guess.

Results
-------

The partition with the window (vault_pair_w3) took 332 delay cells on 141 pins (119 on 81 pins
under the first guess). Its slack-only sign-off, with a copy of ``signoff/vault_pair.toml``
pointing at the run's layout, passed all 36 items::

   PASS  slack        36 of 36 items passed, 102 s
   figures: period_ns=0.709 setup_slack_ns=0.002868 hold_slack_ns=0.003521

The top rebuilt on it (xbar_w2) kept every copy inside the window with 27 ps or more to
spare::

   pass: shift window SS vault to ring 107.1 ps at u_pair0, window 160.0 ps
   pass: shift window TT vault to ring 94.3 ps at u_pair0, window 135.0 ps
   pass: shift window FF vault to ring 88.0 ps at u_pair0, window 125.0 ps

Flat timing of xbar_w2 with vault_pair_w3 (``make flat-timing``, both layouts extracted by the
run) passes in both modes at every corner. Slack in ps:

=====  ======  =====  ===========================  ===========================
mode   corner  check  xbar_11, signed off           xbar_w2 on vault_pair_w3
=====  ======  =====  ===========================  ===========================
func   SS      setup  +31.4                        +8.5 (partition endpoint)
func   SS      hold   +17.8                        +22.7
func   TT      hold   +11.2                        +13.8
func   FF      hold   +7.8                         +7.9
shift  SS      hold   -70.4                        +22.7
shift  TT      hold   -68.0                        +13.8
shift  FF      hold   -67.2                        +1.5 (top output port ``vault6_ready``)
=====  ======  =====  ===========================  ===========================

The level figures, from each flow's final report:

============================  ==============  ==============  ==============  ==============
figure                        vault_pair_w2   vault_pair_w3   xbar_w1         xbar_w2
============================  ==============  ==============  ==============  ==============
setup at SS (func)            +12.5 ps        +3.1 ps         +22.8 ps        +38.1 ps
hold at FF (func)             +6.3 ps         +8.0 ps         +9.2 ps         +8.0 ps
shift delay cells             119 on 81 pins  332 on 141      211 on 205      278 on 273
hold cells, share of area     4.18%           4.73%           2.59%           3.27%
SLVT share of cells           29.24%          29.18%          27.31%          32.87%
router violations             0               0               34              8
============================  ==============  ==============  ==============  ==============

The top's shift delay cells fell from 784 (xbar_11) and 2,072 (xbar_13) to 278, because no
input needs one now.

Into the release layouts
------------------------

The window was then built together with the partition's pin band (record "vault_pair: pin
band") and the top's estimates and layer adjustments at global route (record "Estimates
against extraction, and the adjusted capacity"), at eight threads, as runs vault_pair_11 and
xbar_16. Three changes followed, each found on those runs:

* Sign-off's constraint check takes source latency on clocks only ("set a source latency on
  the clock, not on a pin or port"), so the partition's shift constraints now put SCLK on
  ``cclk``, SCLK_VAULT on ``vclk`` and SCLK_RING on ``rclk``, one period and edges, each with its
  window, and the sign-off configuration declares the three related. Sign-off keeps a clock's
  late source latency against a port even where the port's reference register shares the
  clock, so each input's minimum delay takes its capturing pin's window and each output's its
  reference register's (queue outputs read -62.8 ps at SS without it). The shift tables came out
  with the same 137 padded pins, and the partition was rebuilt as vault_pair_12.
* The window check set the capturing pin's late arrival against the launching pin's early one
  from the port, so the derates of the shared SCLK wiring counted twice. It now takes off the
  difference of late and early arrival at the last pin that the two paths share, as timing
  does: 5.5 ps between the vault and ring pins on xbar_16 (the port's input buffer only) and
  21 ps between the core and ring pins. With it, xbar_16 passed the check, its worst spread
  vault to ring on ``u_pair1`` at 157.4 ps against 160 at SS, and flat timing passed in both
  modes at every corner (shift hold +22.7 / +13.8 / +2.3 ps).
* Sign-off's electrical group failed on xbar_16: ``scan_in[4]`` to ``scan_in[7]`` met their first
  flops with no buffer, and the far end of ``scan_in[3]`` read 342 ps of slew against 320 (the
  layout tool's estimate of the same pin read 233 ps). The top now buffers each scan input at
  its port and repeats it every 60 um (run xbar_17), and the electrical group passes.

The window on the release top
-----------------------------

On xbar_17 the window check fails at two pairs, by 7.0 ps and 0.9 ps::

   FAIL: shift window SS core to vault 137.0 ps at u_pair6, window 130.0 ps
   FAIL: shift window TT vault to ring 135.9 ps at u_pair1, window 135.0 ps

The top's placement moved with the scan repeaters, and with it the core-to-vault spread of
``u_pair6`` by 32 ps (104.8 ps on xbar_16). Each top layout so far has moved the pins' spread
by up to 56 ps (vault to ring at SS: 107.1 on xbar_w2, 162.9 without the shared-wiring credit
on xbar_16), more than the 25 ps that the window keeps for it. The worst spread of each pair
with the shared-wiring credit, in ps:

===============  =====================  =====================  ====================
launch, capture  xbar_16, SS / TT / FF  xbar_17, SS / TT / FF  window, SS / TT / FF
===============  =====================  =====================  ====================
vault, ring      157.4 / 127.5 / 112.6  156.3 / 135.9 / 124.7  160 / 135 / 125
core, ring       105.2 / 76.3 / 59.8    126.7 / 88.9 / 67.4    160 / 135 / 125
vault, core      115.7 / 97.8 / 90.5    112.4 / 104.6 / 101.7  140 / 125 / 115
ring, core       57.9 / 45.5 / 38.0     64.4 / 43.2 / 41.8     140 / 125 / 115
core, vault      104.8 / 56.0 / 24.3    137.0 / 72.1 / 31.7    130 / 90 / 60
ring, vault      91.7 / 49.0 / 21.2     90.2 / 41.0 / 9.4      130 / 90 / 60
===============  =====================  =====================  ====================

A window wide enough for every top so far and 35 ps more (``cclk`` 155 / 140 / 140,
``vclk`` 175 / 110 / 70, ``rclk`` 195 / 175 / 160 ps) was tried on the partition (run
vault_pair_13): the routed repair took 407 delay cells on 158 pins, and functional setup at SS
fell to -158.7 ps (TNS -5,251 ps), on the error counters, whose increment paths pass the
padded pins (``u_ring_node.counter_write`` to ``u_port0.u_error_counter.count[14]``). The
setup guard of the padding, which moves a pad to the startpoint's branch, did not keep those
paths. The wide window was not taken, and its top was not built.

So the window holds the partition's crossings only as long as each new top brings its pins
back within 25 ps of the spreads that set it, and the partition cannot pad for much more
without losing functional setup. What remains is a structural change: a shift clock pin on
each partition, with clock muxes at its three roots, so that the three trees share the
partition's own pin and the spread no longer depends on the top. It is an architecture change
after RTL freeze, which needs its own review, and it was not made here.

What failed or is left
----------------------

* Run vault_pair_w1 also put a buffer ahead of the vault tree, which carried the vault registers
  31 ps past the core registers, and failed the partition's VCLK skew target at SS (69.7 ps
  against 60). The stage now leaves a tree that one buffer would carry past the core tree.
* The partition's functional setup at SS falls from +12.5 to +3.1 ps with the pads, and flat
  timing reads +8.5 ps there. Both meet the specification, with little to spare.
* The window check does not remove the reconvergence pessimism of the shared SCLK wiring, and
  sign-off of the whole top on these layouts was not run here; the layouts of the release
  are rebuilt and signed off from a clean checkout (README).

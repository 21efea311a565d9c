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

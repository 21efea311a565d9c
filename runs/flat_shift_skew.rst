Shift hold inside the partitions: trials
=======================================

Flat timing of run xbar_11 misses shift-mode hold inside the partitions by 70.4 ps at SS,
68.0 at TT and 67.2 at FF (``runs/flat_timing.rst``), on the crossings between a partition's
core, vault and ring registers. This record covers the trials that followed: one at the top's
clock stage (run xbar_p1) and three in the partition's routed repair (runs vault_pair_7 to
vault_pair_9), with the tops rebuilt on two of them (runs xbar_12 and xbar_13). None is taken:
the signed-off layouts stay the partition of ``runs/vault_pair_signoff.rst`` and the top of run
xbar_11, and the miss stays in ``signoff/pending``
(``flat_timing``). The flow changes of the last trial are kept as ``runs/flat_shift_skew.patch``, which
applies to commit 96938d7 with ``git apply``; ``make vault_pair xbar`` and ``make flat-timing
FLAT_TOP_SIGNOFF=`` then rebuild runs vault_pair_9 and xbar_13 and their flat timing; the earlier trials differ
from it in the allowances and in the changes named below. A clean clone of 96938d7 with the
patch applied rebuilt both levels' ``6_final.def`` and the partition's abstract byte for byte.

Where the arrivals differ
-------------------------

The partition's own sign-off puts SCLK on its ``cclk``, ``vclk`` and ``rclk`` pins at one time.
To see what the top gives instead, each register's SCLK arrival in the flat run of xbar_11 was
set against its arrival in the partition timed alone, midway between early and late (one
session a corner; the registers of one pin in one copy move together within 2.5 ps). The worst
difference, in ps, by which a capturing pin's registers stand later than a launching pin's,
over the eight copies:

=================  =====  =====  =====
launch to capture  SS     TT     FF
=================  =====  =====  =====
vault to ring      146    121    107
core to ring       114    80     59
vault to core      36     45     54
core to vault      16     0      0
=================  =====  =====  =====

The ring registers stand late because the top balances each clock's registers, the partitions'
among them, to the same mean, while the partition alone has its ring registers about 75 ps
before its core registers. These midpoints leave out the derates: launch and capture share only
the SCLK port and its first buffers, so the 5% early and late derates count over some 500 ps of
clock path on each side.

Trial 1: the partitions' pins at the top's clock stage (run xbar_p1)
--------------------------------------------------------------------

The top's shift balance was changed to bring, for each partition, the vault pin's registers to
the middle of its core and ring pins' registers, and the core and ring legs to each other's
mean over the eight partitions, each leg's last two buffers picked among sizes and threshold
voltages for the nearest arrival. At SS, where it balances, the three pins' registers
of each partition came within 4.5 to 17.5 ps. Timed at FF, the same layout put the vault pins
up to 57 ps before the core pins: the SCLK legs are chains of cells, which are about twice as
fast at FF as at SS, while the trees behind the muxes carry long wires, which are not, so a
balance at one corner does not hold at another. The flow's shift check of this layout also
read the vault outputs of strip 0 at -27 ps at FF. The change was not kept, and it is not in the
patch, so these figures cannot be rebuilt from the repository.

Trial 2: allowances in the partition (runs vault_pair_7 and xbar_12)
--------------------------------------------------------------------

The partition's routed repair was given a shift table of its own: the routed layout timed at
each corner, one corner a session, with a clock on each pin and the difference above (plus
15 ps) as hold uncertainty between each pair of pins, and every register pin under 5 ps padded
with delay cells, as the top's repair does (``flow/xbar/shift_pad.tcl``, moved to
``flow/lib``). The fixed delay cell on each of 23 crossing pins went. The partition took 108
cells on 88 pins (hold cells 4.08% of area, setup +4.9 ps at SS in the flow). The top rebuilt on
it (xbar_12) came out as a different layout (63,081 cells against 70,236, SLVT 24.48%), and
flat timing read:

=====  ===================  ==================
check  SS / TT / FF         where
=====  ===================  ==================
func   pass                 both levels
shift  -54.4 / -34.0 / -18.7  partition endpoints
shift  +26.4 / +16.8 / -6.8   top endpoints
=====  ===================  ==================

The worst was the vault reset pin into its synchronizer, which the partition's timing view does
not time in hold (the functional constraints have no hold check from ``vrst_n``), and the
crossings fell short by the derates and by how far the new top had moved the pins: the same
comparison on xbar_12 read vault to core 73 ps at SS (36 on xbar_11) and core to vault 31 ps
(16).

Trials 3 and 4: raised allowances (runs vault_pair_8, vault_pair_9 and xbar_13)
-------------------------------------------------------------------------------

Each allowance was raised by the shortfall that flat timing of xbar_12 found and 25 ps, or by
20 ps where it found none, and the vault reset got one as an earlier minimum input delay. In
vault_pair_8, 281 cells on 178 pins cost 84.5 ps of functional setup at SS: the pads stood at the
error counters' top bits, whose own increment paths pass the same pin, and on the scan inputs'
first flops, whose shift paths are the top's. vault_pair_9 leaves paths from input ports other
than the vault reset to the top, and pads a register whose functional setup would fall under
25 ps on its startpoint's branch instead (three endpoints): 275 cells on 174 pins, hold cells
4.65% of area, setup +2.5 ps at SS in the flow. The top rebuilt on it (xbar_13):

=====  =====================  ===============================================================
check  SS / TT / FF           where
=====  =====================  ===============================================================
func   setup -34.7 / pass     top endpoints, the vault credit inputs (flow -20.7 ps at SS)
shift  +21.8 / +13.6 / +7.8   partition endpoints
shift  +25.6 / +12.5 / -1.9   top endpoints, a link handshake into its synchronizer at FF
=====  =====================  ===============================================================

The partition's crossings now pass flat at every corner. The top's routed repair, though, had
to pad its strips' credit registers by up to 122 ps at SS in shift (about 35 ps on xbar_11)
and took 2,072 delay cells in all against 784, which broke the credit inputs' functional budget.

Next
----

The partition of vault_pair_9 closes its own side; what stops it is the top that each new
partition layout brings. The next run takes vault_pair_9 with a top whose shift balance also
holds the strips' registers to the port budgets' reference, so that the credit inputs' shift
hold does not eat their functional setup, and then needs the whole sign-off of both levels.

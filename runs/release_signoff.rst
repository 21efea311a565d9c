Release: both levels and every own check from one make signoff
===============================================================

A clean clone of commit 509a21b, with the locked limits in reach, ran ``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` on eight threads. It built both levels from RTL (runs
vault_pair_12 and xbar_17, the release layouts) and signed off the partition. That first run was
stopped during the top's sign-off, because the commit still listed an electrical row in
``signoff/pending`` under which nothing failed any more, which sign-off fails. The clone was then
moved forward to commit 98c0f14, which changes only ``signoff/pending`` and the records, and
``make signoff`` ran again: every stage's key was unchanged, so both layouts are the ones built
from RTL at 509a21b, and the run signed off both levels and ran every own check. The second run
took 2 h 7 min (partition sign-off 17 min, top sign-off 98 min, own checks 12 min)::

   13 passed, 3 failed

Verdicts
--------

::

   SIGNOFF PASS vault_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL xbar (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  routing      5 of 6 items passed, 5891 s
           fail rules/Lef58EolKeepOut/M5: 896 in .../routing/violations.txt: _011068_ and inst:u_pair3 at 213.216 9.287 um, ...

=========================  ============================================================
own check                  result
=========================  ============================================================
four-state                 pass
scan-flush                 pass
check-floorplan            pass
vault_pair-clock-check     pass
vault_pair-hold-share      pass (4.64%)
vault_pair-slvt-share      pass (29.13%)
xbar-clock-check           pass
xbar-hold-share            pass (2.67%)
xbar-slvt-share            pass (25.43%)
xbar-shift-check           pass
xbar-shift-window          FAIL: core to vault at SS 137.0 ps against 130 (u_pair6), vault to
                           ring at TT 135.9 ps against 135 (u_pair1)
flat-timing                FAIL: shift hold at FF -9.0 ps, output port ``vault3_flit[91]``
=========================  ============================================================

The design is not signed off.

Flat timing, worst slack in ps (``build/flat/summary.txt``), flat and at each level's endpoints
beside each level's own sign-off figure:

=====  ======  =====  ======  ========  =======  =========  ========
mode   corner  check  flat    top ends  own top  pair ends  own pair
=====  ======  =====  ======  ========  =======  =========  ========
func   SS      setup  8.9     47.6      47.6     8.9        4.3
func   FF      hold   7.9     8.5       8.5      7.9        7.9
shift  SS      hold   22.7    26.5      26.5     22.7       13.2
shift  TT      hold   13.8    17.4      17.4     13.8       3.3
shift  FF      hold   -9.0    -9.0      3.6      0.9        3.6
=====  ======  =====  ======  ========  =======  =========  ========

The shift-mode miss is at the top's output port ``vault3_flit[91]`` from
``u_strip1.vault1_flit[91]``, which sign-off's output hold reads at +3.7 ps: flat timing counts
the port's budget from the mean clock arrival, sign-off from a reference register. The
partition's endpoints pass flat at every corner, worst +0.9 ps at FF on
``u_pair1/u_ring_node.held[23]`` from the vault side's delivered counter, a crossing that the
window check on the same layout finds 0.9 ps past its window at TT.

Slack at sign-off
-----------------

Worst slack in ps, from sign-off's slack group (register and output endpoints together):

=====  ======  ===========================  ===========================
mode   check   vault_pair SS / TT / FF      xbar SS / TT / FF
=====  ======  ===========================  ===========================
func   setup   +4.3 / +46.4 / +71.6         +47.6 / +151.5 / +183.2
func   hold    +22.7 / +13.8 / +7.9         +25.4 / +16.7 / +8.5
shift  hold    +13.2 / +3.3 / +3.6          +26.5 / +17.4 / +3.6
=====  ======  ===========================  ===========================

Static IR drop is 0.58% (VDD) and 0.54% (VSS) in the partition against 1%, and 1.28% and 1.49%
at the top against 2%. Power is 26.2 mW a partition and 400.9 mW for the block at TT, from the
testbench's workload run. The DRC deck ran its 258 rules at both levels, and LVS passed.

The routing miss
----------------

The 896 markers are 112 at each partition copy, all on M5: 110 along the partition's south edge
(y about 9.3 um) and 2 at its north edge (y about 133 um), each between one of the top's wires
onto a partition pin and a shape of the partition's abstract. The abstract has been written
from the partition's routed shapes since the pin band change (record "vault_pair: pin band"),
which cleared the router's own markers (8 on xbar_11, 0 on xbar_17), but sign-off's end-of-line
keep-out rule on M5 reaches further than the one track that the partition's keep-outs leave
beside each pin. On xbar_11, with the abstract's merged obstruction, sign-off's routing check
passed. The cure belongs to the partition's keep-outs, which must cover the end-of-line reach,
or to the abstract; neither was rebuilt and signed off in this session. The miss stands in
``signoff/pending`` (``xbar:routing``).

Not run
-------

The hand-off views of these layouts were built and read back in a separate build of the same
commit (record "Hand-off views"), not in this run. CI passed all eleven steps on a fresh clone
of 98c0f14 with an empty HOME in 1,389 s.

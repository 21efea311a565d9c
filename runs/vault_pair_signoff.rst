vault_pair: whole sign-off
==========================

Run ``signoff run signoff/vault_pair.toml -j 6 --record`` after ``make vault_pair`` rebuilt the
partition from the sources of commit c660998 (the partition's RTL, constraints and scripts are
unchanged since). This rebuild follows the reset synchronizer's change (its bypass is built from
library cells) and the 60% budget of the spine destination bits. Verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 344 s
   PASS  routing      6 of 6 items passed, 694 s
   PASS  power        5 of 5 items passed, 1010 s
   PASS  clocks       16 of 16 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1214 s
   PASS  coverage     3 of 3 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 1484 s
   SIGNOFF PASS vault_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a clean checkout of commit aab692d rebuilt the
partition from RTL (the same ``6_final.def``, abstract and timing views, byte for byte) and ran
its whole sign-off again, with the same figures (``runs/signoff.csv`` unchanged). The clean
checkout has no lock folder beside it, so lock was not applicable there:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1192 s
   figures: ... power_mw=26.22 period_ns=0.709 setup_slack_ns=0.006144 hold_slack_ns=0.006537 ...
   SIGNOFF PASS vault_pair: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ===============  ===============  ===============
figure                                 SS               TT               FF
=====================================  ===============  ===============  ===============
setup slack, func                      +6.1 ps          +47.6 ps         +73.0 ps
hold slack, func                       +17.8 ps         +11.2 ps         +7.8 ps
setup slack, shift                     +2,265 ps        +2,332 ps        +2,364 ps
hold slack, shift                      +16.8 ps         +11.0 ps         +6.5 ps
CCLK mean arrival                      159.0 ps         119.8 ps         100.2 ps
VCLK mean arrival                      165.3 ps         124.9 ps         104.5 ps
=====================================  ===============  ===============  ===============

Power on the workload is 26.2 mW (20.2 mW of it the eight SRAMs at the specification's 1.2 mW
each plus their Liberty), and the static drop is 0.58% (4.0 mV) against the partition's 1% share.
Placement reads 68.6% of the core with taps after the tree and repair (63.0% at the start).
Clock-pin slew is 22.1 ps at most, skew 86.3 ps. 16,082 cells at synthesis, against the
specification's planned 30,000. Coverage is 100% of lines and 99.27% of branches.

A slack-only run of the same rebuild before the budget change read -8.8 ps at SS, from
``spine_dest[1]`` into the clock gate of port 1's select registers: the gate stands at the root
of the core tree, about 130 ps ahead of the registers, and the destination bits had the same 65%
of the period outside as the data. At 60% outside they pass.

The run before this rebuild (on commit b1349ec) also passed, at +4.3 ps setup and +1.9 ps shift
hold.

Two earlier whole runs decided the configuration: the first failed structure (the lockup
latches were not listed), crossings (none listed), shift-mode hold (five synchronizer inputs,
-36 ps, mended with delay cells in the routed repair stage) and every function check (the
shared bench needs the top's buffer model); the second failed only crossings (one entry named a
chain's last flop, which moves between layouts) and the design file's macro list.

Paths through the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates.
The partition's own run puts SCLK on its three clock pins at once, so shift hold across its
trees is judged only by the flat timing of the whole chip (``runs/flat_timing.rst``).

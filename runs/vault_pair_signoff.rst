vault_pair: whole sign-off
==========================

Run ``signoff run signoff/vault_pair.toml -j 4 --record`` on commit b1349ec, after ``make
vault_pair`` rebuilt the partition from that commit's RTL and constraints. Verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 151 s
   PASS  crossings    9 of 9 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 1298 s
   PASS  power        5 of 5 items passed, 1326 s
   PASS  bench        17 of 17 items passed, 1541 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  gatesim      24 of 24 items passed, 1880 s
   PASS  drc          3 of 3 items passed, 1885 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS vault_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ===============  ===============  ===============
figure                                 SS               TT               FF
=====================================  ===============  ===============  ===============
setup slack, func                      +4.3 ps          +53.8 ps         +80.3 ps
hold slack, func                       +21.6 ps         +12.5 ps         +6.5 ps
setup slack, shift                     +2,263 ps        +2,330 ps        +2,362 ps
hold slack, shift                      +16.4 ps         +7.2 ps          +1.9 ps
CCLK mean arrival                      175.8 ps         132.4 ps         110.1 ps
VCLK mean arrival                      112.3 ps         86.4 ps          73.4 ps
=====================================  ===============  ===============  ===============

Power on the workload is 26.4 mW (20.2 mW of it the eight SRAMs at the specification's 1.2 mW
each plus their Liberty), and the static drop is 0.58% (4.0 mV) against the partition's 1% share.
Placement reads 69.4% of the core with taps after the tree and repair (63.0% at the start).
Clock-pin slew at TT is 21.6 ps (limit 60). 16,227 cells at synthesis, against the
specification's planned 30,000.

Two earlier whole runs decided the configuration: the first failed structure (the lockup
latches were not listed), crossings (none listed), shift-mode hold (five synchronizer inputs,
-36 ps, mended with delay cells in the routed repair stage) and every function check (the
shared bench needs the top's buffer model); the second failed only crossings (one entry named a
chain's last flop, which moves between layouts) and the design file's macro list.

Paths through the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates.
The partition's own run puts SCLK on its three clock pins at once, so shift hold across its
trees is judged only by the flat timing of the whole chip (``runs/flat_timing.rst``).

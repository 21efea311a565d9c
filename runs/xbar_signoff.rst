Both levels: whole sign-off from one make signoff
=================================================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran on a clean clone of commit 96938d7, with
its build folder empty and the locked limits in reach, so the lock check compared them at both
levels. It built the partition from RTL, signed it off, built the top on the partition's
abstract, timing views and GDS (run xbar_11's flow, at the same flow figures: setup +39.4 ps at
SS, hold +11.9 ps at FF, 8 router violations), and signed the top off, in both modes (``func``
and ``shift``) at SS, TT and FF. It took 2 h 19 min on 15 cores, with other runs beside it: the
partition's flow about 1 min and its sign-off 22 min, the top's flow 14 min and its sign-off
102 min. Both verdicts are SIGNOFF PASS.

Partition, last lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        ...
   figures: bench_link_beats_pct=100 bench_contention_min_share_pct=25 bench_latency_worst_ps=25022 synth_cells=16082 die_area_um2=7276.9 core_area_um2=7080.6 cell_area_um2=2949.2 wire_length_um=1.5396e+05 power_mw=26.22 period_ns=0.709 setup_slack_ns=0.006144 hold_slack_ns=0.006537 timed_endpoints=12935 exceptions=18 excepted_endpoints=486 max_delays_ns=1.509
   SIGNOFF PASS vault_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, every check with the time it ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 521 s
   PASS  bench        29 of 29 items passed, 538 s
   PASS  rtl          7 of 7 items passed, 767 s
   PASS  gatesim      24 of 24 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  grid         7 of 7 items passed, 1646 s
   PASS  crossings    9 of 9 items passed, 1718 s
   PASS  placement    4 of 4 items passed, 2047 s
   PASS  electrical   13 of 13 items passed, 2388 s
   PASS  parasitics   3 of 3 items passed, 2393 s
   PASS  corners      11 of 11 items passed, 2394 s
   PASS  slack        36 of 36 items passed, 2394 s
   PASS  macros       11 of 11 items passed, 2444 s
   PASS  drc          3 of 3 items passed, 4179 s
   PASS  clocks       49 of 49 items passed, 5009 s
   PASS  constrained  19 of 19 items passed, 5009 s
   PASS  exceptions   3 of 3 items passed, 5009 s
   PASS  sdc          34 of 34 items passed, 5012 s
   PASS  power        17 of 17 items passed, 5159 s
   PASS  lvs          7 of 7 items passed, 5398 s
   PASS  ir           2 of 2 items passed, 5882 s
   PASS  routing      6 of 6 items passed, 6138 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_link_beats_pct=100 bench_contention_min_share_pct=25 bench_latency_worst_ps=25022 synth_cells=42450 die_area_um2=1.3718e+05 core_area_um2=1.3549e+05 cell_area_um2=10355 wire_length_um=1.7012e+06 power_mw=407.36 period_ns=0.709 setup_slack_ns=0.042978 ...
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures are now in ``runs/signoff.csv`` beside the partition's (written by this run;
the partition's were unchanged).

Slack of the top
----------------

Worst slack of each group in the sign-off's report, in ps:

=======  ======  ========  =====  ==============
mode     corner  setup     hold   output hold
=======  ======  ========  =====  ==============
func     SS      +43.0     +24.3  +127.5
func     TT      +145.0    +16.5  +80.4
func     FF      +200.6    +11.4  +54.7
shift    SS      +3,959.9  +22.4  +89.6
shift    TT      +4,272.4  +16.5  +47.1
shift    FF      +4,444.0  +8.4   +19.7
=======  ======  ========  =====  ==============

The worst functional setup path is a spine lane register into ``u_pair7/spine_data[616]``; the
worst shift hold is a link's Gray pointer into its synchronizer (``u_link2.u_read.
u_visible_sync.stage1[2]``, FF). Static IR drop reads 1.25% on VDD and 1.47% on VSS against
2%; power is 407.4 mW on the workload run at TT. The DRC deck ran its 258 rules on the windows
that the sign-off picks (287 of 1,431), with no marker.

What this does not cover
------------------------

The partition is timed by its own view at the top. Flat timing of the same layouts (``make
flat-timing``) passes the functional mode at every corner and misses shift-mode hold inside the
partitions by 70.4 ps at SS, 68.0 at TT and 67.2 at FF; a flat session of this build at FF read
the same -67.2 ps. That miss, the router's 8 markers at the partitions' pin band (which the
sign-off's routing and DRC checks pass), the global route's overflow of its adjusted capacity
and the locked cell limits stay in ``signoff/pending`` with their figures.

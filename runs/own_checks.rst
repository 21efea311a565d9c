Own checks in one run
=====================

``make signoff`` used to run only the sign-off command at each level, and the project's own
checks had to be run one by one. ``scripts/signoff.sh`` now builds each level, runs
its sign-off and then every check named in ``OWN_CHECKS``. Each step runs even when an earlier
one failed, and the run ends with one line a step. ``make own-checks`` runs the checks alone on
the layouts in ``build/``.

Baseline run
------------

``make own-checks`` ran on a build of both levels from commit c0ed962, with the layout tool and
the clock checks pinned to four threads (``XBAR_THREADS=4 VAULT_PAIR_THREADS=4``). Every stage
key matched the sources, so nothing was rebuilt. The whole run took 1,031 s.

========================  =======  ======  ====================================================
Check                     Verdict  Time    Figure
========================  =======  ======  ====================================================
four-state                pass     1 s     6 runs (3 seeds a level), no control output unknown
scan-flush                pass     12 s    4 partition and 8 top chains, 16,572 shift cycles at
                                           the top, 0 mismatches
check-floorplan           pass     7 s     every item of both levels, top utilization 55.9%
                                           floorplanned and 57.0% placed
vault_pair-clock-check    pass     10 s    VCLK skew 46.3 ps and insertion 167.6 ps at SS
vault_pair-hold-share     pass     3 s     3.96% of cell area
vault_pair-slvt-share     pass     2 s     30.36% of cells
xbar-clock-check          pass     38 s    CCLK skew 72.4 ps and insertion 480.0 ps at SS,
                                           VCLK skew 51.9 ps
xbar-hold-share           pass     27 s    2.89% of cell area
xbar-slvt-share           pass     34 s    30.00% of cells
xbar-shift-check          pass     2 s     worst register pin +18.97 / +10.12 / +11.94 ps at
                                           SS / TT / FF
flat-timing               FAIL     895 s   shift hold inside the partitions -70.4 / -68.0 /
                                           -67.2 ps at SS / TT / FF
========================  =======  ======  ====================================================

The flat-timing miss is the open item in ``signoff/pending`` at the same figures (record "Flat
timing across the hierarchy"), so the FAIL is expected. Functional setup and hold and the top's
shift hold pass flat. The shift-hold check's time leaves out its three timing sessions, which
``make xbar`` had already run on the final layout. Of the flat-timing time, extraction took about
100 s and the six timing sessions the rest, two at a time.

Catch runs
----------

``make own-checks-catch`` ran the reset check on the case ``four_state_vault_valid`` and then
the partition's SLVT share. The reset check failed at both levels (``vault0_valid is unknown at
4.151 ns, after its reset``), the share still ran, and the run exited 1::

    four-state             FAIL       1 s  exit 2, log build/own_checks_catch/four-state.log
    vault_pair-slvt-share  pass       0 s  log build/own_checks_catch/vault_pair-slvt-share.log
    1 passed, 1 failed

``make xbar-shift-check-catch`` added a register pin at -3.00 ps to a copy of the slow table,
and the check failed on it. ``make vault_pair-share-catch`` and ``make xbar-share-catch`` make
every buffer of a copy of the final layout a hold buffer and every RVT cell an SLVT cell, and
both share checks failed at both levels (hold buffers 10.33% and 24.36% of cell area, SLVT
77.39% and 89.67% of cells). ``make xbar-clock-check-catch`` had stopped with exit 127 before
its check ran, because the layout command's leading variable assignment was taken as a file
name. Run through ``env``, it now fails the clock check on the late partition view (CCLK skew
260.7 ps at SS). ``make vault_pair-check-catch`` and ``make xbar-check-catch`` turn one SRAM of a
copy of the placed layout the wrong way, and both floorplan checks failed on its orientation.
The partition's clock check failed on the placed layout, which has no clock trees (CCLK skew
866.6 ps at SS).

Tools
-----

The scan chain trace, the partition's floorplan check and the cell shares were then moved to the
layout tool, and those checks were run again on the same build. Every verdict line was the same.
A second whole ``make own-checks`` on the final scripts took 967 s and gave the same verdicts and
figures.

=====================  ======  =====
Check                  Before  After
=====================  ======  =====
scan-flush             12 s    10 s
check-floorplan        7 s     5 s
vault_pair-hold-share  3 s     0 s
vault_pair-slvt-share  2 s     1 s
xbar-hold-share        27 s    5 s
xbar-slvt-share        34 s    4 s
=====================  ======  =====

The top's floorplan check, the extraction for flat timing and flat timing itself failed or gave
other figures on the layout tool and were left where they were. Section "Checks kept on
OpenROAD" of "Tools" gives what was seen.

Not run
-------

The sign-off command was not run, so the level steps of ``make signoff`` were not exercised
beyond building the layouts, which found every stage up to date. The reading of a level's
verdict was tried on log lines written by hand. The constraints set no slew limit on clock
paths, so no clock-slew check was written.

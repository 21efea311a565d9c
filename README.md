# Rawanga-XBAR

Rawanga-XBAR is the request crossbar on the logic die of a stacked-DRAM cube. Four links bring
packets of one to nine 128-bit flits from their PHYs, two flits a beat, and sixteen vault ports
hand them to the vault controllers, with the source link written into each header and the CRC-32
regenerated. It is built in ASAP7 at 1.41 GHz as two levels: the top `xbar` and the partition
`vault_pair`, which is placed eight times along the south edge and holds two vault ports each.

![Routed top level, run xbar_37, whose placement and wires release 1.3's xbar_40 keeps](doc/img/xbar_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) says what
the chip must provide. The design review is [doc/design_review.rst](doc/design_review.rst) and the
protocol model [doc/model.rst](doc/model.rst).

## Status

**Release 1.3 is commit fdce144, and both levels are signed off.** Its release run (record
"Release 1.3", run on 2026-12-26) built both levels from RTL on a clean clone with an empty
build folder (runs vault_pair_17 and xbar_40), ran `make signoff`, then `make handoff` and the
views' read-back checks:

- `vault_pair`: SIGNOFF PASS, 28 checks.
- `xbar`: SIGNOFF PASS, 29 checks.
- Twelve of the thirteen own checks pass, among them the shift window between the levels (least
  margin 8.9 ps, at FF) and flat timing in both modes at SS, TT and FF. `power-targets` fails:
  one of release 1.2's four power targets, the top's logic power, is missed, and it stands in
  `signoff/pending`.
- `make handoff` built every view of both levels. The partition's views read back into the top
  give its figures within 0.05 ps, and the top's views read back within 12 ps at every port at
  FF; at SS 145 link input checks are more than 12 ps apart (setup up to 25.3 ps worse through
  the view, hold up to 18.9 ps better, both at `link3_data[14]`), a listed miss.
- The release bars (`signoff run signoff/<level>.toml --release`, after the recording run):
  SIGNOFF PASS at both levels, 29 checks for `vault_pair` and 30 for `xbar`, the comparison with
  the recorded figures among them.

Release 1.3 is release 1.2 with its threshold recovery refined (record "Threshold refinement
after release 1.2"): after the stepped recovery, each level tries the cells that the steps left
frozen one at a time, and keeps a swap where every path through the cell and its drivers keeps
12 ps of setup and 6 ps of hold; the cells on port paths stay as they are, so the partition's
timing views keep release 1.2's arcs. The partition's logic leakage at SS now meets release
1.2's target. Release 1.2 gave back power that release 1.1 spent for nothing (record "Power
recovery for release 1.2"): threshold recovery on both routed layouts, the spine's east bank
holding its beat while the lane carries a beat for the west, clock gates on the link read side's
request and stream registers, and the top's power grid feeding the row ends beside the buffer
macros. Power at TT on the `workload` run, logic leakage at SS and the static drop, from the
release runs' sign-off and `make power-targets` (records "Power at release 1.1", "Release 1.2"
and "Release 1.3" split the power by unit, group, clock tree and threshold):

| figure (release 1.2's target) | release 1.1 | release 1.2 | release 1.3 |
|---|---|---|---|
| crossbar in all (estimate: typical-only SRAM views) | 403.9 mW | 392.5 mW | 392.1 mW |
| a partition in all (estimate) | 26.2 mW | 26.1 mW | 26.1 mW |
| top's logic power (20% lower) | 66.8 mW | 56.0 mW (-16.2%, missed) | 55.8 mW (-16.5%, missed) |
| partition's logic power (no higher) | 5.97 mW | 5.90 mW (-1.1%) | 5.87 mW (-1.6%) |
| top's logic leakage at SS (25% lower) | 3,345 uW | 1,317 uW (-60.6%) | 1,147 uW (-65.7%) |
| partition's logic leakage at SS (25% lower) | 754 uW | 610 uW (-19.2%, missed) | 537 uW (-28.8%) |
| top's static IR drop, worst rail | 1.75% | 0.86% | 0.86% |

What stays open is in `signoff/pending`, as rows of the project's own, with figure and cause:
the top's missed logic power target (three attempts, record "Power recovery for release 1.2"),
the top's first global route over its adjusted capacity by 4,392 tracks (detailed routing closes
with no violation), the top's slow timing view (145 link input checks more than 12 ps from the
layout, because the view lumps each link input's long net at its pin; trials with every port's
buffer at its pin bring all within 12 ps, run xbar_44 with sign-off setup +3.6 ps and hold
+9.3 ps, not yet in the flow, record "Port buffers at the pins"), and the comparison with release 1.1 under the destination mask, which ends with no
answer (`make spine-compare`, a simulation, finds every port equal on every bench run). CCLK and
RCLK skew stand at 115.1 and 108.4 ps of their 120 ps, from shift-window pads on the eastern
partitions' core and ring pins; record "Threshold refinement after release 1.2" measures why the
routed repair puts them there.
CI (`make ci`) passed all eleven steps with an empty HOME on a fresh clone of ceb452a (2,825 s,
the lock comparison among the bench checks); its equivalence step proves both levels' final
netlists (record "Equivalence of the final netlists"). The commits after fdce144 change records,
documents, recorded figures, the pending rows and the equivalence scripts.

**Release 1.2 is commit 184b0f5**, the previous signed-off release (record "Release 1.2", run on
2026-12-26): SIGNOFF PASS at both levels (28 and 29 checks), sixteen of the seventeen steps
passing (`power-targets` missed two targets), and the release bars passing at both levels.
**Release 1.1 is commit 6a35021** (record "Release 1.1", run on 2026-12-25): SIGNOFF PASS at both levels (28 and 29 checks), all twelve own checks passing, and
the release bars passing at both levels. Release 1.0 (commit 6ead7de, record "Release 1.0") was
not signed off. Each release builds from its own commit.

Cells are planned from each level's first synthesis at W = 2, the top of its range: about 16,100
a partition (16,082) and 42,500 at the top (42,450), about 171,000 in all against the first
estimate of 272,000, with nothing padded or cut to approach it. The locked limits are twice
those counts.

Measured at the release run of release 1.3 (commit fdce144) unless the row names another run:

| target (specification) | vault_pair | xbar | run |
|---|---|---|---|
| setup, func, SS / TT / FF | +4.1 / +46.5 / +71.6 ps | +8.7 / +137.8 / +187.4 ps | release sign-off |
| hold, func, SS / TT / FF | +22.5 / +13.6 / +7.8 ps | +20.2 / +15.9 / +9.8 ps | release sign-off |
| hold, shift, SS / TT / FF | +14.2 / +4.0 / +3.6 ps | +20.2 / +16.1 / +10.0 ps | release sign-off |
| flat timing, both levels | pass; hold at partition endpoints, func / shift at FF: +7.8 / +7.8 ps | pass; hold at top endpoints, func / shift at FF: +9.8 / +10.0 ps | release run, own check |
| shift window at the partitions' pins | | pass, least margin 11.3 / 11.2 / 8.9 ps (SS / TT / FF) | release run, own check |
| hold buffers under 7% of cell area | 4.64% | 3.30% | release run |
| SLVT at most 35% of cells | 16.67% | 6.23% | release run |
| CCLK port registers within 5% of the period of the mean | pass, 5.1 ps | pass, 12.1 ps | release sign-off |
| synchronizers keep to their scheme | pass | pass | release sign-off |
| CCLK skew 120 ps, insertion 650 ps | 10.4 ps, 167.9 ps (SS) | 115.1 ps, 465.2 ps (SS, partitions from their views; 105.6 ps flat) | clock checks, release run |
| LCLK, VCLK skew 60 ps, insertion 380 ps | VCLK 47.2 ps, 165.6 ps (SS) | VCLK 52.8 ps, 236.3 ps; LCLK 12.8 ps, 268.1 ps (SS) | clock checks, release run |
| static IR drop (1% partition, 2% top) | 0.58% | 0.86% | release sign-off |
| outline at RTL freeze (7,300 / 137,300 um2) | 7,276.9 um2 | 137,183 um2 | release sign-off |
| cells (limit 32,200 / 85,000) | 16,082 | 42,457 | synthesis |
| power at TT, workload run (estimate) | 26.1 mW | 392.1 mW | release sign-off |
| link rate, one beat per link clock | 100% | 100% | bench, workload |
| DRC, LVS | pass, pass | pass, pass | release sign-off |
| routing | pass | pass | release sign-off |
| router violations | 0 | 0 | flow, vault_pair_17 and xbar_40 |

## Building

You need the installed tools that [tools/README.rst](tools/README.rst) lists, and the sign-off
command `signoff`, which judges every level (its configurations are in `signoff/`). Only its
verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, both levels' flows, early sign-off checks, the flow gate, floorplan checks and equivalence |
| `make vault_pair` | the partition from RTL to GDS, its abstract and timing views |
| `make xbar` | the top from RTL to GDS, on the partition's views |
| `make equivalence` | each level's final netlist proven equal to its RTL, the partition as a box at the top |
| `make equivalence-catch` | the proof on broken copies of the final netlists (inverters made buffers at both levels, two input-buffer macros' read clocks swapped at the top), which it must fail |
| `make signoff` | each level to GDS and its whole sign-off, then every own check, with one summary line a step |
| `make handoff` | both levels' hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and their manifests, in `build/handoff/` |
| `make own-checks` | the own checks alone, on the layouts already in `build/` |
| `make own-checks-catch` | the own checks on the reset check's broken case, which must fail while the next check still runs |
| `make four-state`, `make scan-flush`, `make flat-timing`, `make check-floorplan`, `make xbar-shift-check`, `make xbar-shift-window` | one own check each |
| `make vault_pair-clock-check`, `make xbar-clock-check`, `make vault_pair-hold-share`, `make xbar-hold-share`, `make vault_pair-slvt-share`, `make xbar-slvt-share` | one own check each, on the level's final layout |
| `make four-state-catch`, `make scan-flush-catch`, `make flat-timing-catch`, `make vault_pair-check-catch`, `make xbar-check-catch`, `make xbar-clock-check-catch`, `make vault_pair-share-catch`, `make xbar-share-catch`, `make xbar-shift-check-catch`, `make xbar-shift-window-catch` | each own check on a broken input, which it must fail |
| `make power-breakdown` | power by unit, group, clock tree and threshold, the spine's activity and the idle clocking, from each level's sign-off power run (`POWER_SIGNOFF`, `POWER_BUILD` may name another run's folders); tables in `build/power/` |
| `make power-breakdown-catch` | the breakdown on an activity file with a line cut short, which it must fail |
| `make power-targets` | release 1.2's power targets against release 1.1's figures: the top's logic power at TT at least 20% lower, each partition's no higher, and each level's logic leakage at SS at least 25% lower, one line each (own check, in `OWN_CHECKS`) |
| `make power-targets-catch` | the targets on a top whose logic draws ten times its power in the instances table, which they must fail |
| `make model` | the protocol model (outside CI) |

The own checks are listed in `OWN_CHECKS` in the Makefile. `make signoff` runs every step even
after one has failed, and it fails when any own check fails or a level's verdict is other than
SIGNOFF PASS. Its logs and summary go to `build/signoff_run/`, and those of `make own-checks` to
`build/own_checks/`. The constraints set no slew limit on clock paths (`set_max_transition
-clock_path`), so no own check measures clock slew.

Every build goes to `build/`. Runs and their figures are recorded in `runs/`.

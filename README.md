# Rawanga-XBAR

Rawanga-XBAR is the request crossbar on the logic die of a stacked-DRAM cube. Four links bring
packets of one to nine 128-bit flits from their PHYs, two flits a beat, and sixteen vault ports
hand them to the vault controllers, with the source link written into each header and the CRC-32
regenerated. It is built in ASAP7 at 1.41 GHz as two levels: the top `xbar` and the partition
`vault_pair`, which is placed eight times along the south edge and holds two vault ports each.

![Routed top level, run xbar_24](doc/img/xbar_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) says what
the chip must provide. The design review is [doc/design_review.rst](doc/design_review.rst) and the
protocol model [doc/model.rst](doc/model.rst).

## Status

**Release 1.1 is commit 6a35021, and both levels are signed off.** Its release run (record
"Release 1.1", run on 2026-12-25) built both levels from RTL on a clean clone with an empty
build folder (runs vault_pair_12 and xbar_24), ran `make signoff`, then `make handoff` and the
views' read-back checks:

- `vault_pair`: SIGNOFF PASS, 28 checks.
- `xbar`: SIGNOFF PASS, 29 checks.
- All twelve own checks pass, among them the shift window between the levels (least margin
  25.4 ps, at FF) and flat timing in both modes at SS, TT and FF.
- `make handoff` built every view of both levels. The partition's views read back into the top
  give its figures within 0.05 ps; the top's views read back within 12 ps at every port at FF,
  and at every port but one at SS (`link3_data[243]` setup, 12.5 ps apart, the view on the
  safe side).
- The release bars (`signoff run signoff/<level>.toml --release`, after the recording run)
  give SIGNOFF PASS at both levels: 29 checks for `vault_pair` and 30 for `xbar`, the
  comparison with the recorded figures among them.

Release 1.0 (commit 6ead7de, record "Release 1.0") was not signed off: the top failed a
crossing check (a synchronizer's first stage fed a scan lockup latch) and a clock check (a scan
chain's end register 40.0 ps from CCLK's mean arrival). The top's route stage now mends both at
their cause (runs xbar_22 and xbar_23). A whole sign-off of xbar_23 then missed slack by 0.5 ps
(setup) and 0.2 ps (shift hold), because sign-off's extraction reads some paths worse than the
flow's, the crossings' first stages by up to 17.3 ps in the shift mode; the routed repair's
margins now cover the measured offsets (run xbar_24).

What stays open is in `signoff/pending`, as rows of the project's own, with figure and cause:
the top's first global route is over its adjusted capacity by 3,614 tracks (detailed routing
closes with no violation), and the top's slow timing view is 12.5 ps from the layout at one port.
CI (`make ci`) passed all eleven steps on a fresh clone of 6a35021 with an empty HOME, in
1,502 s. Release 1.1 builds from commit 6a35021; the commits after it work toward release 1.2.

**Release 1.2 is in progress** (record "Power recovery for release 1.2"). It gives back power
that release 1.1 spends for nothing: the routed layouts of both levels raise cells from SLVT to
LVT and RVT where slack allows, the spine's east bank holds its beat while the lane carries a
beat for the west, and the link read side's request and stream registers are clock gated. On the
layouts of commit aa511be (runs vault_pair_15 and xbar_34), measured by sign-off's power check
run alone and `make power-targets`:

| figure at TT, workload run (release 1.2's target) | release 1.1 | release 1.2 layouts |
|---|---|---|
| top's logic power (20% lower) | 66.8 mW | 56.5 mW (-15.5%, missed) |
| partition's logic power (no higher) | 5.97 mW | 5.90 mW |
| top's logic leakage at SS (25% lower) | 3,345 uW | 1,340 uW (-59.9%) |
| partition's logic leakage at SS (25% lower) | 754 uW | 610 uW (-19.2%, missed) |
| crossbar in all | 403.9 mW | 393.1 mW |

The partition's layout (run vault_pair_15) gives SIGNOFF PASS with 29 checks in a whole sign-off;
a whole sign-off of the top's run xbar_35 failed the static IR drop on VDD (2.09% against 2%) and
the record check against release 1.1's figures (power 393.1 against 403.9 mW), 28 checks passing. Every own check of the top's final layout passes on
run xbar_36, the layout that HEAD builds. The two missed power targets and an equivalence run
without an answer stand in `signoff/pending` with their causes. CI (`make ci`) passed all eleven
steps on a fresh clone of 3c2cbd1 with an empty HOME, in 1,506 s.

Cells are planned from each level's first synthesis at W = 2, the top of its range: about 16,100
a partition (16,082) and 42,500 at the top (42,450), about 171,000 in all against the first
estimate of 272,000, with nothing padded or cut to approach it. The locked limits are twice
those counts.

Measured at the release run of release 1.1 (commit 6a35021) unless the row names another run:

| target (specification) | vault_pair | xbar | run |
|---|---|---|---|
| setup, func, SS / TT / FF | +4.3 / +46.4 / +71.6 ps | +9.0 / +144.2 / +173.7 ps | release sign-off |
| hold, func, SS / TT / FF | +22.7 / +13.8 / +7.9 ps | +25.3 / +12.2 / +3.45 ps | release sign-off |
| hold, shift, SS / TT / FF | +13.2 / +3.3 / +3.6 ps | +25.9 / +16.9 / +9.5 ps | release sign-off |
| flat timing, both levels | pass; hold at partition endpoints, func / shift at FF: +7.9 / +7.9 ps | pass; hold at top endpoints, func / shift at FF: +3.5 / +9.5 ps | release run, own check |
| shift window at the partitions' pins | | pass, least margin 32.2 / 28.9 / 25.4 ps (SS / TT / FF) | release run, own check |
| hold buffers under 7% of cell area | 4.64% | 2.25% | release run |
| SLVT at most 35% of cells | 29.13% | 29.56% | release run |
| CCLK port registers within 5% of the period of the mean | pass, 5.1 ps | pass, 15.5 ps | release sign-off |
| synchronizers keep to their scheme | pass | pass | release sign-off |
| CCLK skew 120 ps, insertion 650 ps | 10.4 ps, 167.9 ps (SS) | 68.7 ps, 441.6 ps (SS, partitions from their views) | clock checks, release run |
| LCLK, VCLK skew 60 ps, insertion 380 ps | VCLK 47.2 ps, 165.6 ps (SS) | VCLK 52.8 ps, 238.6 ps; LCLK 15.3 ps, 268.7 ps (SS) | clock checks, release run |
| static IR drop (1% partition, 2% top) | 0.58% | 1.75% | release sign-off |
| outline at RTL freeze (7,300 / 137,300 um2) | 7,276.9 um2 | 137,183 um2 | release sign-off |
| cells (limit 32,200 / 85,000) | 16,082 | 42,450 | synthesis |
| power at TT, workload run | 26.2 mW | 403.9 mW | release sign-off |
| link rate, one beat per link clock | 100% | 100% | bench, workload |
| DRC, LVS | pass, pass | pass, pass | release sign-off |
| routing | pass | pass | release sign-off |
| router violations | 0 | 0 | flow, vault_pair_12 and xbar_24 |

## Building

You need the installed tools that [tools/README.rst](tools/README.rst) lists, and the sign-off
command `signoff`, which judges every level (its configurations are in `signoff/`). Only its
verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, both levels' flows, early sign-off checks, the flow gate, floorplan checks and equivalence |
| `make vault_pair` | the partition from RTL to GDS, its abstract and timing views |
| `make xbar` | the top from RTL to GDS, on the partition's views |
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

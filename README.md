# Rawanga-XBAR

Rawanga-XBAR is the request crossbar on the logic die of a stacked-DRAM cube. Four links bring
packets of one to nine 128-bit flits from their PHYs, two flits a beat, and sixteen vault ports
hand them to the vault controllers, with the source link written into each header and the CRC-32
regenerated. It is built in ASAP7 at 1.41 GHz as two levels: the top `xbar` and the partition
`vault_pair`, which is placed eight times along the south edge and holds two vault ports each.

![Routed top level, run xbar_20](doc/img/xbar_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) says what
the chip must provide. The design review is [doc/design_review.rst](doc/design_review.rst) and the
protocol model [doc/model.rst](doc/model.rst).

## Status

**Release 1.0 is commit 6ead7de, and the design is not signed off.** Its release run (record
"Release 1.0", run on 2026-12-25) built both levels from RTL on a clean clone with an empty
build folder (runs vault_pair_12, same layout, and xbar_20), ran `make signoff`, then `make
handoff` and the views' read-back checks:

- `vault_pair`: SIGNOFF PASS, 28 checks.
- `xbar`: SIGNOFF FAIL on two items; its 28 other checks pass, routing, slack and electrical in
  both modes at SS, TT and FF among them.
  - crossings: a synchronizer's first stage (`u_link3.u_receive.u_freed_sync.stage1[0]`) feeds a
    scan lockup latch, where a chain's run of one clock domain ended in two first stages.
  - clocks: the register behind `scan_out[3]` takes CCLK 40.0 ps after its mean arrival,
    against 35.45 ps allowed (5% of the period).
- All twelve own checks pass, among them the shift window between the levels (least margin
  23.3 ps) and flat timing in both modes at SS, TT and FF.
- `make handoff` built every view of both levels. The partition's views read back into the top
  give its figures exactly; the top's view reads back within 12 ps at every port but one
  (`link3_data[82]` setup, 12.1 ps apart, on the safe side).

The release goes ahead from these routed databases. After the release run both misses were
mended at their cause in the top's route stage (commits 26f1fd9 and 415e2e9, record "Release
1.0", sections on runs xbar_22 and xbar_23), and the top that the current commit builds (run
xbar_23) had a whole sign-off of its own, not from a clean clone. Its crossing and clock checks
pass there, and it misses slack by 0.5 ps (functional setup at SS) and 0.2 ps (shift-mode hold
at FF) at one endpoint each, where the routed repair's margins leave less than sign-off's
extraction takes; flat timing misses the same shift path by 0.2 ps. Its routing check had not
finished when the run was stopped, and every check that had finished but slack passed. No
release-bar run (`signoff run --release`) was made at either level.

Closed since the previous release run (record "Release: both levels and every own check from one
make signoff"): the 896 routing markers at the partitions' pin bands (the partition's own wire on
each pin now stands in the pin of its abstract), the shift window (the top's routed repair now
holds every copy's pins to it), flat timing (ports are now timed from the top's own registers, as
the specification says), and a slew miss on the test pins' nets that no mode times. Each open
item stands in `signoff/pending` with its figure and cause: the current top's two slack misses
and the flat-timing miss above, the top's first global route over its adjusted capacity by
3,614 tracks (detailed routing closes), and the top's timing view 12.1 ps from the layout at
one port. CI (`make ci`) passed all eleven steps on a
fresh clone of 415e2e9, the last commit that changes the flow, with an empty HOME, in 1,510 s
(and on 26f1fd9 in 1,448 s).

Cells are planned from each level's first synthesis at W = 2, the top of its range: about 16,100
a partition (16,082) and 42,500 at the top (42,450), about 171,000 in all against the first
estimate of 272,000, with nothing padded or cut to approach it. The locked limits are twice
those counts.

Measured at the release run (commit 6ead7de) unless the row names another run:

| target (specification) | vault_pair | xbar | run |
|---|---|---|---|
| setup, func, SS / TT / FF | +4.3 / +46.4 / +71.6 ps | +0.8 / +148.8 / +176.4 ps | release sign-off |
| hold, func, SS / TT / FF | +22.7 / +13.8 / +7.9 ps | +24.0 / +12.3 / +4.0 ps | release sign-off |
| hold, shift, SS / TT / FF | +13.2 / +3.3 / +3.6 ps | +26.3 / +16.7 / +5.3 ps | release sign-off |
| flat timing, both levels | pass; shift hold at partition endpoints +22.7 / +13.8 / +7.9 ps | pass; shift hold at top endpoints +26.3 / +16.7 / +5.3 ps | release run, own check |
| shift window at the partitions' pins | | pass, least margin 28.3 / 26.3 / 23.3 ps (SS / TT / FF) | release run, own check |
| hold buffers under 7% of cell area | 4.64% | 2.21% | release run |
| SLVT at most 35% of cells | 29.13% | 29.62% | release run |
| CCLK port registers within 5% of the period of the mean | pass | **40.0 ps against 35.45 ps** | release sign-off |
| synchronizers keep to their scheme | pass | **one first stage feeds a lockup latch** (mended on xbar_22) | release sign-off |
| CCLK skew 120 ps, insertion 650 ps | 10.4 ps, 167.9 ps (SS) | 73.2 ps, 448.4 ps (SS, partitions from their views) | clock checks, release run |
| LCLK, VCLK skew 60 ps, insertion 380 ps | VCLK 47.2 ps, 165.6 ps (SS) | VCLK 52.8 ps, 238.6 ps; LCLK 14.9 ps, 268.5 ps (SS) | clock checks, release run |
| static IR drop (1% partition, 2% top) | 0.58% | 1.77% | release sign-off |
| outline at RTL freeze (7,300 / 137,300 um2) | 7,276.9 um2 | 137,183 um2 | release sign-off |
| cells (limit 32,200 / 85,000) | 16,082 | 42,450 | synthesis |
| power at TT, workload run | 26.2 mW | 404.5 mW | release sign-off |
| link rate, one beat per link clock | 100% | 100% | bench, workload |
| DRC, LVS | pass, pass | pass, pass | release sign-off |
| routing | pass | pass | release sign-off |
| router violations | 0 | 0 | flow, xbar_20 |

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
| `make model` | the protocol model (outside CI) |

The own checks are listed in `OWN_CHECKS` in the Makefile. `make signoff` runs every step even
after one has failed, and it fails when any own check fails or a level's verdict is other than
SIGNOFF PASS. Its logs and summary go to `build/signoff_run/`, and those of `make own-checks` to
`build/own_checks/`. The constraints set no slew limit on clock paths (`set_max_transition
-clock_path`), so no own check measures clock slew.

Every build goes to `build/`. Runs and their figures are recorded in `runs/`.

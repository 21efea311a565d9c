# Rawanga-XBAR

Rawanga-XBAR is the request crossbar on the logic die of a stacked-DRAM cube. Four links bring
packets of one to nine 128-bit flits from their PHYs, two flits a beat, and sixteen vault ports
hand them to the vault controllers, with the source link written into each header and the CRC-32
regenerated. It is built in ASAP7 at 1.41 GHz as two levels: the top `xbar` and the partition
`vault_pair`, which is placed eight times along the south edge and holds two vault ports each.

![Routed top level, run xbar_17](doc/img/xbar_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) says what
the chip must provide. The design review is [doc/design_review.rst](doc/design_review.rst) and the
protocol model [doc/model.rst](doc/model.rst).

## Status

The design is not signed off. The release run (record "Release: both levels and every own check
from one make signoff") built both levels from RTL on a clean clone of commit 509a21b and ran
`make signoff` at commit 98c0f14, which changes only `signoff/pending` and the records. It gave
SIGNOFF PASS for the partition `vault_pair` and SIGNOFF FAIL for the top `xbar`, whose 28 other
checks passed, slack and electrical in both modes at SS, TT and FF among them. Ten of the twelve
own checks passed; the shift window and flat timing failed. What is open, each in `signoff/pending` with its figure:

- The top's routing check finds 896 end-of-line keep-out markers on M5, 112 at each partition
  copy, between the top's wires onto the partition's pins and the partition's abstract, which is
  now written from its routed shapes so that the router ends with no marker (8 on xbar_11). The
  partition's keep-outs beside its pins do not cover sign-off's end-of-line reach. On xbar_11,
  with the abstract's merged obstruction, the same check passed.
- The shift-clock window between the levels, which closes shift hold inside the partitions
  (-70.4 ps flat on xbar_11), is exceeded on the release top at two pairs, by 7.0 ps (core to vault
  at SS) and 0.9 ps (vault to ring at TT): each new top layout moves the partition pins' spread by
  up to 56 ps, and a window wide enough for that broke the partition's functional setup by
  158.7 ps (record "Shift hold inside the partitions: the window between the levels").
- Flat timing of the release layouts passes the functional mode and every shift-mode endpoint
  inside the partitions (+0.9 ps at FF, worst), and misses shift hold at the top's output port
  `vault3_flit[91]` by 9.0 ps at FF, a port that sign-off's own output check passes at +3.7 ps.
  An earlier build of the same scripts (xbar_16) passed flat timing in both modes at every
  corner.
- The top's first global route exceeds its adjusted capacity by 3,531 tracks (20,299 before the
  estimates and adjustments were derived, record "xbar: global route and the spine's
  congestion"); detailed routing ends with no marker.
- The top's timing view read back against the routed top differs by up to 21.2 ps on the link
  data inputs (record "Hand-off views"); the partition's views read back exactly.

Closed since the last signed-off release (commit 96938d7): the locked limits of size and
outline, with the die held at its RTL-freeze outline; the router markers at the pin band; the
test controller's shift timing on the falling edge, which took the top's shift pads from 784 to
272 cells; the global-route estimate, which no longer repairs against a false -100 ps; scan
inputs buffered and repeated; and `make signoff` running every own check. CI (`make ci`) passes
all eleven steps on a fresh clone of 98c0f14 with an empty HOME, in 1,389 s.

Cells are planned from each level's first synthesis at W = 2, the top of its range: about 16,100
a partition (16,082) and 42,500 at the top (42,450), about 171,000 in all against the first
estimate of 272,000, with nothing padded or cut to approach it. The locked limits are twice
those counts.

| target (specification) | vault_pair | xbar | run |
|---|---|---|---|
| setup, func, SS / TT / FF | +4.3 / +46.4 / +71.6 ps | +47.6 / +151.5 / +183.2 ps | release sign-off |
| hold, func, SS / TT / FF | +22.7 / +13.8 / +7.9 ps | +25.4 / +16.7 / +8.5 ps | release sign-off |
| hold, shift, SS / TT / FF | +13.2 / +3.3 / +3.6 ps | +26.5 / +17.4 / +3.6 ps | release sign-off |
| flat timing, both levels | func pass; shift hold at partition endpoints +22.7 / +13.8 / +0.9 ps | func pass; **shift hold -9.0 ps at FF** on the output port `vault3_flit[91]` (sign-off reads it +3.7 ps) | release run, own check |
| shift window at the partitions' pins | | **core to vault 137.0 ps against 130 (SS)**, vault to ring 135.9 against 135 (TT) | release run, own check |
| hold buffers under 7% of cell area | 4.64% | 2.67% | release run |
| SLVT at most 35% of cells | 29.13% | 25.43% | release run |
| CCLK skew 120 ps, insertion 650 ps | 10.4 ps, 167.9 ps (SS) | 68.8 ps, 430.2 ps (SS, partitions from their views) | clock checks, xbar_17 |
| LCLK, VCLK skew 60 ps, insertion 380 ps | VCLK 47.2 ps, 165.6 ps (SS) | VCLK 52.8 ps, 236.4 ps (SS) | clock checks, xbar_17 |
| static IR drop (1% partition, 2% top) | 0.58% VDD, 0.54% VSS | 1.28% VDD, 1.49% VSS | release sign-off |
| outline at RTL freeze (7,300 / 137,300 um2) | 7,276.9 um2 | 137,183 um2 | release sign-off |
| cells (limit 32,200 / 85,000) | 16,082 | 42,450 | synthesis |
| power at TT, workload run | 26.2 mW | 400.9 mW | release sign-off |
| link rate, one beat per link clock | 100% | 100% | bench, workload |
| DRC, LVS | pass, pass | pass, pass | release sign-off |
| routing | pass | **896 end-of-line keep-out markers on M5** | release sign-off |
| router violations | 0 | 0 | flow gate, xbar_17 |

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

# Rawanga-XBAR

Rawanga-XBAR is the request crossbar on the logic die of a stacked-DRAM cube. Four links bring
packets of one to nine 128-bit flits from their PHYs, two flits a beat, and sixteen vault ports
hand them to the vault controllers, with the source link written into each header and the CRC-32
regenerated. It is built in ASAP7 at 1.41 GHz as two levels: the top `xbar` and the partition
`vault_pair`, which is placed eight times along the south edge and holds two vault ports each.

![Routed top level, run xbar_10](doc/img/xbar_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) says what
the chip must provide. The design review is [doc/design_review.rst](doc/design_review.rst) and the
protocol model [doc/model.rst](doc/model.rst).

## Status

The partition `vault_pair` is signed off (SIGNOFF PASS, `runs/vault_pair_signoff.rst`). The
top `xbar` has had a whole sign-off run on run xbar_10 and is **not signed off**
(`runs/xbar_closure.rst`); every miss stands in `signoff/pending` with its figure. The RTL was
frozen at commit 1bb592b; one change followed, with its reason (see the specification's RTL
freeze section).

On xbar_10 the top's sign-off run passed every check that had reported when this was written
(function, logic, crossings, placement, grid, power, IR, DRC, LVS, electrical) except shift-mode
hold; its routing, clock, constraint and level checks had not reported. CI (`make ci`) passes all
eleven steps on a fresh clone. The signed-off partition was placed at four threads; a clean
build at the default six gives another partition layout (flow +4.2 ps setup, +5.6 ps hold) that
has not been signed off, so `make signoff` on a clean checkout has not been run through.

| target (specification) | vault_pair | xbar | run |
|---|---|---|---|
| setup, func, SS / TT / FF | +6.1 / +47.6 / +73.0 ps | +39.6 ps SS, +149.9 ps FF (flow); flat +31.4 / +142.9 / +176.6 ps | vault_pair sign-off; xbar_10, flat timing |
| hold, func, SS / TT / FF | +17.8 / +11.2 / +7.8 ps | sign-off passes; flat +17.8 / +11.2 / +6.0 ps | sign-off; flat timing |
| hold, shift, SS / TT / FF | +16.8 / +11.0 / +6.5 ps | **-97.3 / -76.0 / -67.4 ps** (open) | sign-off |
| setup, shift | over +2,265 ps | passes; flat over +3,947 ps | sign-off; flat timing |
| hold buffers under 7% of cell area | 3.96% | 2.45% | flow checks |
| SLVT at most 35% of cells | 30.36% | 30.30% | flow checks |
| CCLK skew 120 ps, insertion 650 ps (top: partitions counted from their views) | 10.0 ps, 164.4 ps (SS) | 72.2 ps, 480.0 ps (SS) | clock checks |
| LCLK, VCLK skew 60 ps, insertion 380 ps | VCLK 46.3 ps, 167.6 ps (SS) | LCLK 19.4 ps, 273.1 ps; VCLK 51.9 ps, 237.9 ps (SS) | clock checks |
| static IR drop (1% partition, 2% top) | 0.58% | passes (2% limit) | sign-off |
| starting utilization 63% / 56% | 63.0% | 55.9% | floorplan checks |
| cells (plan 30,000 a partition, 32,000 top) | 16,082 | 42,474 | synthesis |
| link rate, one beat per link clock | 100% | 100% | bench, workload |
| coverage 90% of lines and branches; mutants 85% / 70% | 100% / 99.27%; 90% / 90% | passes; mutants pass | sign-off |
| DRC, LVS | pass, pass | pass (deck on 287 of 1,431 windows), pass | sign-off |
| router violations | 0 | 8 (one a partition, at its pin band) | flow gate |

Flat timing across both levels is recorded in `runs/flat_timing.rst`.

## Building

You need the installed tools that [tools/README.rst](tools/README.rst) lists, and the sign-off
command `signoff`, which judges every level (its configurations are in `signoff/`). Only its
verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, both levels' flows, early sign-off checks, the flow gate, floorplan checks and equivalence |
| `make vault_pair` | the partition from RTL to GDS, its abstract and timing views |
| `make xbar` | the top from RTL to GDS, on the partition's views |
| `make signoff` | every level from a clean build, then the whole sign-off of each |
| `make four-state`, `make scan-flush`, `make flat-timing` | the project's own checks |
| `make model` | the protocol model (outside CI) |

Every build goes to `build/`. Runs and their figures are recorded in `runs/`.

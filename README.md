# Rawanga-XBAR

Rawanga-XBAR is the request crossbar on the logic die of a stacked-DRAM cube. Four links bring
packets of one to nine 128-bit flits from their PHYs, two flits a beat, and sixteen vault ports
hand them to the vault controllers, with the source link written into each header and the CRC-32
regenerated. It is built in ASAP7 at 1.41 GHz as two levels: the top `xbar` and the partition
`vault_pair`, which is placed eight times along the south edge and holds two vault ports each.

![Routed top level, run xbar_4](doc/img/xbar_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) says what
the chip must provide. The design review is [doc/design_review.rst](doc/design_review.rst) and the
protocol model [doc/model.rst](doc/model.rst).

## Status

The partition `vault_pair` is signed off (SIGNOFF PASS, `runs/vault_pair_signoff.rst`). The
top `xbar` is **not signed off**: its detailed route does not close, and its open items stand in
`signoff/pending`. The RTL is frozen at commit 1bb592b. Figures are from commit 4282e94's tree.

| target (specification) | measured | run |
|---|---|---|
| link rate, one beat per link clock | 100% | bench, workload |
| partition setup / hold, SS, FF, both modes | +4.3 / +1.9 ps worst | vault_pair sign-off |
| top setup / hold, SS / FF | +18.4 ps / +5.1 ps, flow only; 20,665 router violations | xbar_4 |
| hold buffers under 7% of cell area | 4.37% partition, 2.14% top | vault_pair_6, xbar_4 |
| SLVT at most 35% of cells | 25.3% partition, 24.2% top | vault_pair_6, xbar_4 |
| CCLK skew 120 ps, insertion 650 ps (flat) | 84 ps, 451 ps | xbar route record |
| LCLK, VCLK skew 60 ps, insertion 380 ps | at most 27 ps, 212 ps | xbar route record |
| static IR drop (1% partition, 2% top) | 0.58% partition; top not run | vault_pair sign-off |
| starting utilization 63% / 56% | 63.0% / 55.9% | floorplans |
| cells (plan 30,000 a partition, 32,000 top) | 16,227 a partition, about 42,000 top | synthesis |
| coverage 90%, mutants | 100% lines, 99.65% branches; 90% and 85% caught | RTL freeze |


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

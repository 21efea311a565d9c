# Rawanga-XBAR

Rawanga-XBAR is the request crossbar on the logic die of a stacked-DRAM cube. Four links bring
packets of one to nine 128-bit flits from their PHYs, two flits a beat, and sixteen vault ports
hand them to the vault controllers, with the source link written into each header and the CRC-32
regenerated. It is built in ASAP7 at 1.41 GHz as two levels: the top `xbar` and the partition
`vault_pair`, which is placed eight times along the south edge and holds two vault ports each.

![Routed top level, run xbar_11](doc/img/xbar_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) says what
the chip must provide. The design review is [doc/design_review.rst](doc/design_review.rst) and the
protocol model [doc/model.rst](doc/model.rst).

## Status

Both levels are signed off: one `make signoff` on a clean checkout of commit 96938d7 built both
levels from RTL and gave SIGNOFF PASS for the partition `vault_pair` and for the top `xbar`, in
both modes (`func` and `shift`) at SS, TT and FF, with the lock compared (records "Both levels:
whole sign-off from one make signoff" and "vault_pair: whole sign-off" in `runs/`). The RTL was
frozen at commit 1bb592b; one change followed, with its reason (see the specification's RTL
freeze section).

The top's layout is run xbar_11: the routed repair stage pads the shift-mode hold misses of
xbar_10 with delay cells (record "xbar: shift-mode hold"). Open items, each in
`signoff/pending` with its figure, none of them a sign-off check: flat timing misses shift hold
inside the partitions by 70.4 ps, where the top's shift trees reach a partition's three clock
pins at different times (record "Flat timing across the hierarchy"); trials that pad the
partition's crossings for that skew closed the partition's side but their rebuilt top missed
functional setup, so none is taken (record "Shift hold inside the partitions: trials"); the
top's first global route exceeds its adjusted capacity; and the locked cell limits are
twice the specification's plan. CI (`make ci`) passes all eleven steps on a fresh clone with an
empty HOME, of 96938d7 (2,185 s) and of 4cd74be, which adds only records (1,942 s).

Since then the partition keeps the tracks beside its pins free of its own wires and its abstract
shows the pin band as routed, so the top routes with no router violation, where xbar_11 had 8
(runs vault_pair_10 and xbar_15, record "vault_pair: pin band"). Those two layouts have not been
through the whole sign-off. Sign-off's slack group on xbar_15 passes functional setup and hold
and misses shift-mode hold by 15.5 ps at SS, worst on held input ports, and its electrical
group fails on slew at 6 pins and one unbuffered scan input, all listed in `signoff/pending`. The partition passes sign-off's slack and electrical groups. The table below therefore
still gives the signed-off layouts' figures, with the router violations of both.

| target (specification) | vault_pair | xbar | run |
|---|---|---|---|
| setup, func, SS / TT / FF | +6.1 / +47.6 / +73.0 ps | +43.0 / +145.0 / +200.6 ps; flat +31.4 / +142.2 / +175.9 ps | sign-off; xbar_11, flat timing |
| hold, func, SS / TT / FF | +17.8 / +11.2 / +7.8 ps | +24.3 / +16.5 / +11.4 ps; flat +17.8 / +11.2 / +7.8 ps | sign-off; flat timing |
| hold, shift, SS / TT / FF | +16.8 / +11.0 / +6.5 ps | +22.4 / +16.5 / +8.4 ps; **flat -70.4 / -68.0 / -67.2 ps** (open, inside the partitions) | sign-off; flat timing |
| setup, shift | over +2,265 ps | over +3,959 ps; flat over +3,950 ps | sign-off; flat timing |
| hold buffers under 7% of cell area | 3.96% | 2.89% | flow checks, xbar_11 |
| SLVT at most 35% of cells | 30.36% | 30.00% | flow checks, xbar_11 |
| CCLK skew 120 ps, insertion 650 ps (top: partitions counted from their views) | 10.0 ps, 164.4 ps (SS) | 72.4 ps, 480.0 ps (SS); flat 68.3 ps, 478.5 ps | clock checks, flat timing |
| LCLK, VCLK skew 60 ps, insertion 380 ps | VCLK 46.3 ps, 167.6 ps (SS) | LCLK 19.4 ps, 273.1 ps; VCLK 51.9 ps, 237.9 ps (SS) | clock checks, xbar_11 |
| static IR drop (1% partition, 2% top) | 0.58% | 1.25% VDD, 1.47% VSS | sign-off |
| starting utilization 63% / 56% | 63.0% | 55.9% | floorplan checks |
| cells (plan 30,000 a partition, 32,000 top) | 16,082 | 42,474 | synthesis |
| link rate, one beat per link clock | 100% | 100% | bench, workload |
| coverage 90% of lines and branches; mutants 85% / 70% | 100% / 99.27%; 90% / 90% | passes; mutants pass | sign-off |
| DRC, LVS | pass, pass | pass (deck on 287 of 1,431 windows), pass | sign-off |
| router violations | 0 | 0 on xbar_15; 8 on xbar_11, at the partitions' pin band | flow gate |

Flat timing across both levels is recorded in "Flat timing across the hierarchy", and the trials on its shift-mode miss in "Shift hold inside the partitions: trials" (both in `runs/`).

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

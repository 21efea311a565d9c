#!/usr/bin/env python3
# Power targets of release 1.2

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (Failure, read_figures, read_instances, read_liberty, read_netlist,  # noqa: E402
                             read_power_libraries, unescape)

# Release 1.1's figures (commit 6a35021, sign-off runs vault_pair_12 and xbar_24, workload run at TT),
# taken by this script's own method from that run's sign-off folders, final netlists and DEFs
BASELINE = {
    "xbar": {"logic_mw": 66.81749, "leakage_ss_uw": 3345.26},
    "vault_pair": {"logic_mw": 5.96602, "leakage_ss_uw": 754.17},
}

# Bounds as a share of the baseline
TOP_LOGIC_SHARE = 0.80
PARTITION_LOGIC_SHARE = 1.00
LEAKAGE_SHARE = 0.75

SRAM_VIEWS = {
    "xbar": re.compile(r"u_link\d+\.u_buffer\..*u_macro"),
    "vault_pair": re.compile(r"u_port\d+\.u_queue\..*u_macro"),
}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def step(text):
    print(f"power-targets: {text}", flush=True)


def read_components(path):
    """Instance and cell of every DEF component"""
    if not path.is_file():
        raise Failure(f"no DEF {path}")
    cells = {}
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s")
    inside = False
    pending = ""
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                found = component.match(pending.strip())
                if not found:
                    raise Failure(f"{path}: component does not parse: {pending.strip()[:120]}")
                cells[unescape(found.group(1))] = found.group(2)
                pending = ""
    if not inside:
        raise Failure(f"{path} has no COMPONENTS section")
    return cells


def measure(level, signoff, netlist, placement):
    """Logic power at TT and logic leakage at SS of one level"""
    step(f"{level}: reading sign-off's power run in {signoff}")
    rows = read_instances(signoff / "power" / "instances.tsv")
    figures = read_figures(signoff / "report.json")

    # Require the whole workload run
    run_log = signoff / "activity" / "run.log"
    if not run_log.is_file():
        raise Failure(f"no workload log {run_log}")
    log = run_log.read_text()
    if not re.match(r"test workload, seed 1,", log):
        raise Failure(f"{run_log} is not the workload run with seed 1")
    length = re.findall(r"^SIGNOFF reset \S+ (\S+)", log, re.M)
    if not length:
        raise Failure(f"{run_log} gives no run length")
    run_ns = float(length[0])
    window_ns = figures.get("workload_ns")
    if window_ns is None:
        raise Failure(f"{signoff / 'report.json'} gives no workload_ns")
    if abs(window_ns - run_ns) > 0.01 * run_ns:
        raise Failure(f"the power run covers {window_ns:.1f} ns of the {run_ns:.1f} ns workload run, not all of it")

    # Match the table with the netlist and the DEF
    step(f"{level}: reading {netlist} and {placement}")
    _, instances = read_netlist(netlist)
    components = read_components(placement)
    logic_names = {n for n, (cell, _) in instances.items() if not cell.startswith(PHYSICAL)}
    table_names = {n for n, row in rows.items() if not row[0].startswith(PHYSICAL)}
    for label, extra in (("the netlist but not the instances table", logic_names - table_names),
                         ("the instances table but not the netlist", table_names - logic_names),
                         ("the netlist but not the DEF", logic_names - set(components))):
        if extra:
            raise Failure(f"{len(extra)} instances are in {label}, e.g. {sorted(extra)[0]}")
    changed = [n for n in logic_names if not (instances[n][0] == rows[n][0] == components[n])]
    if changed:
        raise Failure(f"{len(changed)} instances differ in cell between netlist, table and DEF, e.g. {changed[0]}")
    drawing = [n for n, row in rows.items() if row[0].startswith(PHYSICAL) and row[4] != 0]
    if drawing:
        raise Failure(f"{len(drawing)} physical cells draw power, e.g. {drawing[0]}")

    # Split off the SRAM views and partitions
    views = {n for n in logic_names if SRAM_VIEWS[level].fullmatch(n)}
    wrong = sorted(n for n in views if not rows[n][0].startswith("fakeregfile"))
    wrong += sorted(n for n in logic_names - views if rows[n][0].startswith("fakeregfile"))
    if wrong:
        raise Failure(f"an SRAM view is named or celled unexpectedly: {wrong[0]} ({rows[wrong[0]][0]})")
    partitions = {n for n in logic_names if rows[n][0] == "vault_pair"}
    logic = sorted(logic_names - views - partitions)

    # Logic power at TT from sign-off's table
    logic_w = sum(rows[n][4] for n in logic)

    # Logic leakage at SS from Liberty. The kit's cells give no cell_leakage_power, so the
    # unconditional leakage_power value on VDD stands for it, as in the breakdown.
    libraries = read_power_libraries(signoff / "power" / "power.tcl")
    typical = [p for p in libraries if "_TT_" in p.name]
    if not typical:
        raise Failure(f"{signoff / 'power' / 'power.tcl'} lists no typical standard-cell Liberty")
    leakage_ss = {}
    for path in typical:
        for cell, data in read_liberty(path.with_name(path.name.replace("_TT_", "_SS_")), leakage_only=True).items():
            leakage_ss[cell] = data["leakage_w"]
    missing = sorted({rows[n][0] for n in logic if leakage_ss.get(rows[n][0]) is None})
    if missing:
        raise Failure(f"no SS leakage for {', '.join(missing[:5])}")
    leakage_w = sum(leakage_ss[rows[n][0]] for n in logic)

    step(f"{level}: {len(logic)} logic cells, {len(views)} SRAM views, {len(partitions)} partitions; "
         f"logic {1e3 * logic_w:.4f} mW at TT, leakage {1e6 * leakage_w:.2f} uW at SS")
    return {"logic_mw": 1e3 * logic_w, "leakage_ss_uw": 1e6 * leakage_w}


def judge(label, figure, baseline, share, unit):
    bound = baseline * share
    change = 100 * (figure / baseline - 1)
    verdict = "pass" if figure <= bound else "FAIL"
    print(f"power-targets: {label}: {figure:.3f} {unit}, release 1.1 {baseline:.3f} {unit}, "
          f"bound {bound:.3f} {unit} ({100 * (share - 1):+.0f}%), change {change:+.1f}%: {verdict}", flush=True)
    return verdict == "pass"


def main():
    parser = argparse.ArgumentParser(description="Judge release 1.2's power targets against release 1.1")
    for level in ("xbar", "vault_pair"):
        parser.add_argument(f"--{level}-signoff", required=True, type=Path, help=f"sign-off's folder of {level}")
        parser.add_argument(f"--{level}-netlist", required=True, type=Path)
        parser.add_argument(f"--{level}-def", required=True, type=Path)
    args = parser.parse_args()
    try:
        top = measure("xbar", args.xbar_signoff, args.xbar_netlist, args.xbar_def)
        pair = measure("vault_pair", args.vault_pair_signoff, args.vault_pair_netlist, args.vault_pair_def)
    except Failure as failure:
        print(f"power-targets: FAIL: {failure}", flush=True)
        return 1

    results = [
        judge("top logic power at TT, workload", top["logic_mw"], BASELINE["xbar"]["logic_mw"],
              TOP_LOGIC_SHARE, "mW"),
        judge("partition logic power at TT, workload", pair["logic_mw"], BASELINE["vault_pair"]["logic_mw"],
              PARTITION_LOGIC_SHARE, "mW"),
        judge("top logic leakage at SS", top["leakage_ss_uw"], BASELINE["xbar"]["leakage_ss_uw"],
              LEAKAGE_SHARE, "uW"),
        judge("partition logic leakage at SS", pair["leakage_ss_uw"], BASELINE["vault_pair"]["leakage_ss_uw"],
              LEAKAGE_SHARE, "uW"),
    ]
    failed = results.count(False)
    step(f"{len(results) - failed} of {len(results)} targets met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Flat timing results against each level's own slack and the clock targets"""

import argparse
import json
import re
import sys
from pathlib import Path

# Skew and insertion delay targets in ps. RCLK and SCLK have none and are only reported.
CLOCK_TARGETS = [("CCLK", 120, 650), ("VCLK*", 60, 380), ("LCLK*", 60, 380)]

def target(clock):
    for pattern, skew, insertion in CLOCK_TARGETS:
        if re.fullmatch(pattern.replace("*", r"\d+"), clock):
            return skew, insertion
    return None


def own_figures(level, signoff, folder):
    """Setup and hold slack in ps by (check, mode, corner), with the report they came from"""
    figures = {}
    report = Path(signoff) / "report.json" if signoff else None
    if report and report.exists():
        data = json.loads(report.read_text()).get("figures", {})
        for key, value in data.items():
            found = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", key)
            if found:
                figures[found.groups()] = 1000 * value
        return figures, f"sign-off {report}"
    if report:
        print(f"FAIL: {level} sign-off report {report} is missing")
        return None, None
    # Without sign-off, the flow's corner report of the stage whose layout was timed
    source = Path(folder) / "source.txt"
    found = re.search(r" from (\S+)$", source.read_text().strip()) if source.exists() else None
    if not found:
        print(f"FAIL: {source} names no layout of {level}, so its own slack is unknown")
        return None, None
    layout = Path(found.group(1))
    corners = layout.parent / "reports" / f"{layout.stem}_corners.txt"
    if not corners.exists():
        print(f"FAIL: {level} flow report {corners} is missing")
        return None, None
    for line in corners.read_text().splitlines():
        found = re.match(r"(SS|TT|FF)\s+setup wns\s+(\S+)\s+tns\s+\S+\s+hold wns\s+(\S+)", line)
        if found:
            corner, setup, hold = found.groups()
            figures[("setup", "func", corner)] = float(setup)
            figures[("hold", "func", corner)] = float(hold)
    return figures, f"flow {corners}"


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--pair-signoff", default="")
    parser.add_argument("--top-signoff", default="")
    parser.add_argument("--pair", default="build/flat/vault_pair")
    parser.add_argument("--top", default="build/flat/xbar")
    args = parser.parse_args()
    out = Path(args.out)
    failures = 0

    # Each level's own slack
    own = {}
    for level, signoff, folder in (("vault_pair", args.pair_signoff, args.pair),
                                   ("xbar", args.top_signoff, args.top)):
        figures, source = own_figures(level, signoff, folder)
        if figures is None:
            failures += 1
            own[level] = {}
            continue
        own[level] = figures
        print(f"own slack of {level}: {source}")

    # Flat slack of each session against the levels' own
    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'flat':>8} {'top ends':>9} {'own top':>8} "
          f"{'pair ends':>10} {'own pair':>9}  verdict")
    clocks = {}
    for session in args.sessions:
        mode, corner = session.split("_")
        slack_file = out / session / "slack.tsv"
        if not slack_file.exists():
            print(f"FAIL: {mode} {corner} gave no results ({slack_file} is missing)")
            failures += 1
            continue
        slack = {}
        for line in slack_file.read_text().splitlines():
            check, scope, value = line.split("\t")[:3]
            slack[(check, scope)] = float(value) if value else None
        for check in ("setup", "hold"):
            chip = slack.get((check, "chip"))
            good = chip is not None and chip >= 0
            failures += not good
            print(f"{mode:6} {corner:6} {check:6} {show(chip):>8} {show(slack.get((check, 'top'))):>9} "
                  f"{show(own['xbar'].get((check, mode, corner))):>8} "
                  f"{show(slack.get((check, 'vault_pair'))):>10} "
                  f"{show(own['vault_pair'].get((check, mode, corner))):>9}  {'pass' if good else 'FAIL'}")
        clock_file = out / session / "clocks.tsv"
        if not clock_file.exists():
            print(f"FAIL: {mode} {corner} gave no clock latencies ({clock_file} is missing)")
            failures += 1
            continue
        for line in clock_file.read_text().splitlines():
            clock, level, latency = line.split("\t")
            entry = clocks.setdefault((mode, corner, clock), {})
            entry.setdefault("top" if level == "top" else "pairs", []).append(float(latency))

    # Skew and insertion delay at every register, by level
    print()
    print(f"{'mode':6} {'corner':6} {'clock':6} {'top regs':>8} {'top ps':>13} {'pair regs':>9} "
          f"{'pair ps':>13} {'skew':>6} {'insertion':>9} {'target':>8}  verdict")
    for (mode, corner, clock), levels in clocks.items():
        every = levels.get("top", []) + levels.get("pairs", [])
        skew = max(every) - min(every)
        insertion = max(every)
        spans = []
        for level in ("top", "pairs"):
            values = levels.get(level, [])
            spans += [len(values), f"{min(values):.0f}..{max(values):.0f}" if values else "-"]
        limits = target(clock) if mode == "func" else None
        if limits:
            good = skew <= limits[0] and insertion <= limits[1]
            failures += not good
            verdict = "pass" if good else "FAIL"
            limit_text = f"{limits[0]}/{limits[1]}"
        else:
            verdict = "no target"
            limit_text = "-"
        print(f"{mode:6} {corner:6} {clock:6} {spans[0]:>8} {spans[1]:>13} {spans[2]:>9} {spans[3]:>13} "
              f"{skew:6.1f} {insertion:9.1f} {limit_text:>8}  {verdict}")

    print()
    print(f"flat timing: {'pass' if not failures else f'FAIL, {failures} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

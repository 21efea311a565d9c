#!/usr/bin/env python3
"""Compare the hand-off views' read-back figures with the layout's own"""

import argparse
import collections
import fnmatch
import re
import sys

COLUMNS = ["port", "direction", "setup", "hold", "setup_port_latency", "hold_port_latency", "setup_credit", "hold_credit"]

# A budget counts from the clock at the port's side: the launch of an input, the capture of an
# output. Adding the latency there with this sign, and taking off the reconvergence credit that
# the top gets against its reference register, gives the slack against the clock at the pin.
SIGN = {("input", "setup"): 1, ("input", "hold"): -1, ("output", "setup"): -1, ("output", "hold"): 1}

# The report adds the credit to the required time of a setup check and takes it off a hold check's
CREDIT = {"setup": 1, "hold": -1}


def read_ports(path):
    """Read a port table of scripts/handoff_port_slack.tcl."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0].split("\t") != COLUMNS:
        sys.exit(f"FAIL: {path} has no header line {' '.join(COLUMNS)}")
    for line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[1] not in ("input", "output"):
            sys.exit(f"FAIL: {path}: unparsed line: {line}")
        rows[fields[0]] = dict(zip(COLUMNS, fields))
    if not rows:
        sys.exit(f"FAIL: {path} lists no port")
    return rows


def at_pin(row, check):
    """Return a port's slack against the clock at the pin, or None where it is untimed."""
    if row[check] == "untimed":
        return None
    try:
        return (float(row[check]) - CREDIT[check] * float(row[f"{check}_credit"])
                + SIGN[(row["direction"], check)] * float(row[f"{check}_port_latency"]))
    except ValueError:
        sys.exit(f"FAIL: port {row['port']} has a {check} slack of {row[check]} without a latency and credit that can be read")


def group_of(port):
    """Name a port's interface: the bus, with the link or vault number as a wildcard."""
    return re.sub(r"^(link|vault)\d+", r"\1*", re.sub(r"\[\d+\]$", "", port))


def compare_ports(arguments):
    layout = read_ports(arguments.layout)
    view = read_ports(arguments.view)
    failures = []
    if set(layout) != set(view):
        failures.append(f"ports only in the layout: {sorted(set(layout) - set(view))[:10]}")
        failures.append(f"ports only in the view: {sorted(set(view) - set(layout))[:10]}")

    # Compare every port that both time, interface by interface
    groups = collections.OrderedDict()
    apart = []
    for port in sorted(set(layout) & set(view)):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.apart):
            apart.append(port)
            continue
        for check in ("setup", "hold"):
            top, block = at_pin(layout[port], check), at_pin(view[port], check)
            # Give both in the top's own terms, from its mean clock arrival and with its credit
            if top is not None and block is not None:
                offset = (SIGN[(layout[port]["direction"], check)] * float(layout[port][f"{check}_port_latency"])
                          - CREDIT[check] * float(layout[port][f"{check}_credit"]))
                top, block = top - offset, block - offset
            if (top is None) != (block is None):
                failures.append(f"{port} {check}: timed in only one of layout ({top}) and view ({block})")
                continue
            if top is None:
                continue
            entry = groups.setdefault((group_of(port), check), {"count": 0, "layout": top, "view": block, "worst": 0.0, "port": port})
            entry["count"] += 1
            entry["layout"] = min(entry["layout"], top)
            entry["view"] = min(entry["view"], block)
            if abs(block - top) > abs(entry["worst"]):
                entry["worst"], entry["port"] = block - top, port
            if abs(block - top) > arguments.tolerance:
                failures.append(f"{port} {check}: layout {top:.1f} ps, view {block:.1f} ps, {block - top:+.1f} ps apart")

    print(f"port slacks (ps) from {arguments.layout} and {arguments.view}, the view's moved to the top's clock arrival and credit")
    print(f"{'interface':<22} {'check':<6} {'ports':>5} {'layout':>9} {'view':>9} {'largest gap':>12}  at")
    for (group, check), entry in groups.items():
        print(f"{group:<22} {check:<6} {entry['count']:>5} {entry['layout']:>9.1f} {entry['view']:>9.1f} "
              f"{entry['worst']:>+12.1f}  {entry['port']}")
    if not groups:
        failures.append("no port compared")
    for port in apart:
        figures = "  ".join(f"{check} layout {layout[port][check]} view {view[port][check]}" for check in ("setup", "hold"))
        print(f"apart: {port}  {figures}")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: and {len(failures) - 40} more")
    if failures:
        print(f"FAIL: {len(failures)} port checks differ by more than {arguments.tolerance} ps or fail to match")
        return 1
    compared = sum(entry["count"] for entry in groups.values())
    print(f"pass: {compared} port checks within {arguments.tolerance} ps, {len(apart)} ports apart")
    return 0


def read_corners(path):
    """Read a corner summary of report_stage_corners: worst and total slack for setup and hold."""
    corners = {}
    pattern = re.compile(r"^(\S+)\s+setup wns\s+(\S+) tns\s+(\S+)\s+hold wns\s+(\S+) tns\s+(\S+)\s*$")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    for line in lines:
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"FAIL: {path}: unparsed line: {line}")
        try:
            corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
        except ValueError:
            sys.exit(f"FAIL: {path}: unparsed figures: {line}")
    if not corners:
        sys.exit(f"FAIL: {path} lists no corner")
    return corners


def compare_corners(arguments):
    flow = read_corners(arguments.flow)
    check = read_corners(arguments.check)
    failures = []
    print(f"top timing (ps), flow {arguments.flow} and hand-off views {arguments.check}")
    print(f"{'corner':<6} {'figure':<10} {'flow':>9} {'hand-off':>9}")
    for corner in flow:
        if corner not in check:
            failures.append(f"corner {corner} missing from {arguments.check}")
            continue
        for name, first, second in zip(["setup wns", "setup tns", "hold wns", "hold tns"], flow[corner], check[corner]):
            print(f"{corner:<6} {name:<10} {first:>9.1f} {second:>9.1f}")
            if abs(first - second) > arguments.tolerance:
                failures.append(f"{corner} {name}: flow {first:.1f}, hand-off {second:.1f}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"pass: {len(flow)} corners within {arguments.tolerance} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports")
    ports.add_argument("layout")
    ports.add_argument("view")
    ports.add_argument("--tolerance", type=float, required=True)
    ports.add_argument("--apart", nargs="*", default=[])
    corners = commands.add_parser("corners")
    corners.add_argument("flow")
    corners.add_argument("check")
    corners.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()
    sys.exit(compare_ports(arguments) if arguments.command == "ports" else compare_corners(arguments))


if __name__ == "__main__":
    main()

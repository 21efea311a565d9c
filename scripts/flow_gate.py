#!/usr/bin/env python3
"""Flow gate of one level"""

import argparse
import re
import sys
from pathlib import Path

# Stages of each level's flow: short name, log and report prefix, and the layout it writes. The
# gate judges the last stage that has a log, which is as far as the flow went.
LEVELS = {
    "vault_pair": {
        "stages": [
            ("synth", "1_synth", "synth", None),
            ("floorplan", "2_floorplan", "2_floorplan", None),
            ("place", "3_place", "3_place", "3_place.def"),
            ("cts", "4_cts", "4_cts", None),
            ("grt", "5_1_grt", "5_1_grt", None),
            ("route", "5_2_route", "5_2_route", None),
            ("eco", "5_3_eco", "5_3_eco", None),
            ("leakage", "5_4_leakage", "5_4_leakage", None),
            ("final", "6_final", "6_final", "6_final.def"),
        ],
        "global_route": "grt",
        "detailed_route": ["eco", "route"],
    },
    "xbar": {
        "stages": [
            ("synth", "1_synth", "synth", None),
            ("floorplan", "2_floorplan", "2_floorplan", None),
            ("place", "3_place", "3_place", "placed.def"),
            ("cts", "4_cts", "4_cts", None),
            ("grt", "5_1_grt", "5_1_grt", None),
            ("route", "5_2_route", "5_2_route", None),
            ("eco", "5_3_eco", "5_3_eco", None),
            ("leakage", "5_4_leakage", "5_4_leakage", None),
            ("final", "6_final", "6_final", "6_final.def"),
        ],
        "global_route": "grt",
        "detailed_route": ["eco", "route"],
        "shift_hold": ["SS", "TT", "FF"],
    },
}

# Warnings of a constraint that matches nothing, from the timer and from synthesis
UNMATCHED = re.compile(r"\[WARNING STA-\d+\][^\n]*(not found|does nothing|matches nothing)"
                       r"|\[SDC-002\][^\n]*")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)"


class Row:
    """One judged item: a figure against a bound, or a report that is missing"""

    def __init__(self, key, figure, good, source, detail=""):
        self.key = key
        self.figure = figure
        self.good = good
        self.source = source
        self.detail = detail
        self.verdict = "pass" if good else "FAIL"

    def note(self, text):
        self.detail = f"{self.detail}; {text}" if self.detail else text


class Gate:
    def __init__(self, level, build, pending, lefs):
        self.level = level
        self.config = LEVELS[level]
        self.build = Path(build)
        self.pending = read_pending(pending)
        self.lefs = lefs
        self.rows = []
        self.stages = {}
        self.layout = None
        for short, log, prefix, layout in self.config["stages"]:
            if short != "synth" and not (self.build / "logs" / f"{log}.log").is_file():
                break
            self.stages[short] = (log, prefix)
            self.layout = layout or self.layout
        self.last = list(self.stages)[-1]
        self.notes = []

    def key(self, stage, item):
        return f"flow_{self.level}_{stage}_{item}" if stage else f"flow_{self.level}_{item}"

    def add(self, key, figure, good, source, detail=""):
        self.rows.append(Row(key, figure, good, source, detail))

    def missing(self, key, source, what):
        self.rows.append(Row(key, None, False, source, f"not reported: {what}"))

    def log(self, stage):
        return self.build / "logs" / f"{self.stages[stage][0]}.log"

    def report(self, stage, name):
        return self.build / "reports" / f"{self.stages[stage][1]}_{name}"

    def text(self, path):
        return path.read_text(errors="replace") if path.is_file() else None

    # Constraints that match nothing, in every stage that reads them
    def check_constraints(self):
        count = 0
        seen = []
        for stage in self.stages:
            text = self.text(self.log(stage))
            if text is None:
                self.missing(self.key(stage, "log"), self.log(stage), "the stage's log")
                continue
            found = [match.group(0) for match in UNMATCHED.finditer(text)]
            count += len(found)
            seen += [f"{stage}: {line[:120]}" for line in found[:3]]
        self.add(self.key(None, "sdc"), count, count == 0, "logs/*.log", "; ".join(seen))

    # Unconstrained endpoints, from check_setup in the last stage's checks report
    def check_unconstrained(self):
        path = self.report(self.last, "checks.txt")
        key = self.key(self.last, "unconstrained")
        text = self.text(path)
        if text is None:
            self.missing(key, path, "check_setup -verbose of the last stage")
            return
        match = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", text)
        count = int(match.group(1)) if match else 0
        self.add(key, count, count == 0, path)

    # Supply nets, from the grid check of the last stage
    def check_supply(self):
        key = self.key(self.last, "supply")
        sources = [self.report(self.last, "checks.txt"), self.log(self.last)]
        text = "".join(self.text(path) or "" for path in sources)
        open_nets = []
        for net in ("VDD", "VSS"):
            if not re.search(rf"All shapes on net {net} are connected", text):
                open_nets.append(net)
        if not re.search(r"PSM-\d+", text):
            self.missing(key, sources[0], "check_power_grid of VDD and VSS in the last stage")
            return
        self.add(key, len(open_nets), not open_nets, sources[0], " ".join(open_nets))

    # Setup and hold of the last stage: every corner where the stage reports corners
    def check_slack(self):
        corners = self.text(self.report(self.last, "corners.txt"))
        if corners is not None:
            source = self.report(self.last, "corners.txt")
            for kind in ("setup", "hold"):
                values = [float(value) for value in re.findall(rf"{kind} wns\s+{NUMBER}", corners)]
                self.slack_row(kind, values, source)
            return

        # Else the one-corner reports of the stage
        summary = self.text(self.report(self.last, "summary.txt"))
        if summary is not None:
            values = [float(value) for value in re.findall(rf"wns max\s+{NUMBER}", summary)]
            self.slack_row("setup", values, self.report(self.last, "summary.txt"))
        else:
            self.missing(self.key(self.last, "setup"), self.report(self.last, "summary.txt"),
                         "setup slack of the last stage")
        hold = self.text(self.report(self.last, "hold.txt"))
        if hold is not None:
            values = [float(value) for value in re.findall(rf"{NUMBER}\s+slack \((?:MET|VIOLATED)\)", hold)]
            self.slack_row("hold", values, self.report(self.last, "hold.txt"))
        else:
            self.missing(self.key(self.last, "hold"), self.report(self.last, "hold.txt"),
                         "hold slack of the last stage")

    def slack_row(self, kind, values, source):
        key = self.key(self.last, kind)
        if not values:
            self.missing(key, source, f"no {kind} slack in the report")
            return
        worst = min(values)
        self.add(key, worst, worst >= 0, source)

    # Shift-mode hold at the register pins of the final layout, from the shift timing of each
    # corner (flow/xbar/shift_hold.tcl); output ports are left to sign-off, whose timer holds them
    # against the early arrival at their reference register where the router's takes the late one
    def check_shift_hold(self):
        corners = self.config.get("shift_hold")
        if not corners or self.last != "final":
            return
        for corner in corners:
            key = self.key("final", f"shift_hold_{corner}")
            path = self.build / "reports" / f"shift_hold_final_{corner}.tsv"
            text = self.text(path)
            if text is None:
                self.missing(key, path, f"the shift-mode hold table of the final layout at {corner}")
                continue
            bound = re.search(rf"under {NUMBER} ps", text.split("\n", 1)[0])
            if not bound:
                self.missing(key, path, "the table's bound in its first line")
                continue
            worst = float(bound.group(1))
            ports = 0
            bad = []
            for line in text.splitlines()[1:]:
                if not line or line.startswith("#") or line.startswith("endpoint\t"):
                    continue
                fields = line.split("\t")
                if len(fields) != 3 or not re.fullmatch(NUMBER, fields[2]):
                    bad.append(line)
                    continue
                if "/" not in fields[0]:
                    ports += 1
                    continue
                worst = min(worst, float(fields[2]))
            if bad:
                self.missing(key, path, f"unparsed line: {bad[0][:80]}")
                continue
            self.add(key, worst, worst >= 0, path, f"{ports} output ports left to sign-off")

    # Global-route overflow, from the final congestion table of the stage that routes globally
    def check_overflow(self):
        stage = self.config["global_route"]
        if stage not in self.stages:
            self.notes.append("global-route overflow not judged: the flow has no global route yet")
            return
        key = self.key(stage, "overflow")
        text = self.text(self.log(stage))
        tables = re.findall(r"Final congestion report:.*?\nTotal[^\n]*/\s*(\d+)\s*\n", text or "", re.S)
        if not tables:
            self.missing(key, self.log(stage), "the final congestion table of global routing")
            return
        overflow = int(tables[-1])
        self.add(key, overflow, overflow == 0, self.log(stage))

    # Router violations of the last stage that routes, and unrouted nets at the end
    def check_routing(self):
        stages = [stage for stage in self.config["detailed_route"] if stage in self.stages]
        if not stages:
            self.notes.append("router violations and unrouted nets not judged: the flow does not route yet")
            return
        for stage in stages:
            text = self.text(self.log(stage))
            counts = re.findall(r"Number of violations = (\d+)", text or "")
            if counts:
                violations = int(counts[-1])
                drc = self.text(self.report(stage, "drc.rpt")) or ""
                listed = len(re.findall(r"violation type", drc))
                figure = max(violations, listed)
                self.add(self.key(stage, "drc"), figure, figure == 0, self.log(stage))
                break
        else:
            self.missing(self.key(stages[-1], "drc"), self.log(stages[-1]), "the router's violation count")

        key = self.key(self.last, "unrouted")
        sources = [self.report(self.last, "checks.txt"), self.log(self.last)]
        text = "".join(self.text(path) or "" for path in sources)
        faults = re.findall(r"wiring faults: (\d+)", text)
        if not faults:
            self.missing(key, sources[0], "the wiring check of the last stage")
            return
        self.add(key, int(faults[-1]), int(faults[-1]) == 0, sources[0])

    # Macros of the last layout: placed, inside the die and apart from each other
    def check_macros(self):
        key = self.key(self.last, "macros")
        if self.layout is None:
            self.missing(key, self.build, "a layout of a placed stage")
            return
        layout = self.build / self.layout
        sizes = read_macro_sizes(self.lefs)
        if not layout.is_file():
            self.missing(key, layout, "the last layout")
            return
        if not sizes:
            self.missing(key, " ".join(self.lefs), "the macros' sizes in LEF")
            return
        units, die, macros = read_def_macros(layout, sizes)
        faults = []
        boxes = []
        for name, master, status, x, y, orientation in macros:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x / units, y / units, x / units + width, y / units + height)
            if status not in ("PLACED", "FIXED"):
                faults.append(f"{name} is {status}")
            elif not inside(box, [(px / units, py / units) for px, py in die]):
                faults.append(f"{name} leaves the die")
            boxes.append((name, box))
        for index, (name, box) in enumerate(boxes):
            for other, other_box in boxes[index + 1:]:
                if overlap(box, other_box):
                    faults.append(f"{name} overlaps {other}")
        detail = f"{len(macros)} macros" + (": " + "; ".join(faults[:3]) if faults else "")
        self.add(key, len(faults), not faults and bool(macros), layout, detail)

    # Let a failing row stand where the pending list names it with a figure no better than now
    def apply_pending(self):
        for row in self.rows:
            listed = self.pending.pop(row.key, None)
            if listed is None:
                continue
            figure = listed["figure"]
            if row.good:
                row.verdict = "FAIL"
                row.detail = "listed in signoff/pending but passes: remove the row"
            elif row.figure is None or figure is None:
                row.note("a pending row needs a measured figure")
            elif worse(row, figure):
                row.note(f"worse than the pending figure {figure:g}")
            else:
                row.verdict = "pending"
                row.note(f"pending at {figure:g}")
        for key in sorted(self.pending):
            if key.startswith(f"flow_{self.level}_"):
                self.add(key, None, False, "signoff/pending", "pending row for no item of the gate")

    def run(self):
        self.check_constraints()
        self.check_unconstrained()
        self.check_supply()
        self.check_macros()
        self.check_slack()
        self.check_shift_hold()
        self.check_overflow()
        self.check_routing()
        self.apply_pending()
        return self.rows


def worse(row, listed):
    """A slack is worse when lower, a count when higher"""
    if row.key.endswith(("_setup", "_hold")) or "_shift_hold_" in row.key:
        return row.figure < listed
    return row.figure > listed


def read_pending(path):
    """Rows of the pending list whose key has no colon, with the first figure of their text"""
    rows = {}
    if not path or not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#") or ":" in fields[0]:
            continue
        text = fields[1] if len(fields) > 1 else ""
        match = re.search(NUMBER, text)
        rows[fields[0]] = {"figure": float(match.group(1)) if match else None, "text": text}
    return rows


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            continue
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"CLASS (BLOCK|RING|PAD)", body):
                size = re.search(rf"SIZE {NUMBER} BY {NUMBER}", body)
                if size:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def_macros(path, sizes):
    """Database units, the die outline and each macro's name, master, status, place and orientation"""
    units = 1000.0
    die = []
    macros = []
    in_components = False
    entry = ""
    with open(path, errors="replace") as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                die = points
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                fields = entry.split()
                entry = ""
                if len(fields) < 3 or fields[2] not in sizes:
                    continue
                place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?",
                                  " ".join(fields))
                if not place:
                    macros.append((fields[1], fields[2], "UNPLACED", 0, 0, "N"))
                    continue
                status, x, y, orientation = place.groups()
                macros.append((fields[1], fields[2], status, int(x or 0), int(y or 0), orientation or "N"))
    return units, die, macros


def inside(box, polygon):
    """A box lies in a rectilinear polygon if its corners do and no corner of the polygon is within it"""
    x0, y0, x1, y1 = box
    epsilon = 1e-6
    corners = [(x0 + epsilon, y0 + epsilon), (x0 + epsilon, y1 - epsilon),
               (x1 - epsilon, y1 - epsilon), (x1 - epsilon, y0 + epsilon)]
    if not all(point_in(point, polygon) for point in corners):
        return False
    return not any(x0 + epsilon < px < x1 - epsilon and y0 + epsilon < py < y1 - epsilon
                   for px, py in polygon)


def point_in(point, polygon):
    x, y = point
    crossings = 0
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Judge what one level's flow reports")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the level's macros")
    arguments = parser.parse_args()

    build = arguments.build or f"build/{arguments.level}"
    print(f"flow gate {arguments.level}: reading {build}")
    gate = Gate(arguments.level, build, arguments.pending, arguments.lef)
    print(f"flow gate {arguments.level}: the flow's last stage is {gate.last}, its layout {gate.layout}")
    rows = gate.run()

    width = max(len(row.key) for row in rows)
    for row in rows:
        figure = "-" if row.figure is None else f"{row.figure:g}"
        print(f"{row.verdict:8} {row.key:{width}} {figure:>10}  {row.detail}".rstrip())
    for note in gate.notes:
        print(f"note: {note}")
    failed = [row for row in rows if row.verdict == "FAIL"]
    print(f"flow gate {arguments.level}: {len(rows)} rows, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

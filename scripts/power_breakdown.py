#!/usr/bin/env python3
# Power breakdown of a signed-off level

import argparse
import gzip
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_PORTS = {"cclk": "CCLK", "rclk": "RCLK", "vclk": "VCLK", "sclk": "SCLK"}
CLOCK_PORTS.update({f"lclk{n}": f"LCLK{n}" for n in range(4)})
CLOCK_PORTS.update({f"vclk{n}": f"VCLK{n}" for n in range(8)})

GROUPS = ["SRAM views", "data buffers and delay cells", "registers and latches", "combinational",
          "clock-tree buffers and muxes", "clock gates"]
CORNERS = ["SS", "TT", "FF"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LANE_PORTS = r"lane_(data|head|tail|full|error|dest|active)"


class Failure(Exception):
    pass


def step(text):
    print(f"power-breakdown: {text}", flush=True)


def rst_table(headers, rows):
    cells = [[str(c) for c in headers]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda row: "  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(r) for r in cells[1:]] + [rule])


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Sign-off's inputs

def read_instances(path):
    if not path.is_file():
        raise Failure(f"no instances table {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(v) for v in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: line does not parse: {line.strip()[:120]}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        raise Failure(f"no activity file {path}")
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applying = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            found = setting.fullmatch(line)
            if found and not applying:
                try:
                    activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: line does not parse: {line[:120]}")
                continue
            # The file ends with the loop that hands the table to the power tool
            if line.startswith('set "::so::activity(') or (not applying and not line.startswith("foreach")):
                raise Failure(f"{path}:{number}: line does not parse: {line[:120]}")
            applying.append(line)
    if not activity:
        raise Failure(f"{path} sets no activity")
    if not any("set_power_pin_activity" in line for line in applying):
        raise Failure(f"{path} does not apply its activity to the pins")
    return activity


def read_power_libraries(path):
    if not path.is_file():
        raise Failure(f"no power script {path}")
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", path.read_text())
    if not found:
        raise Failure(f"{path} lists no Liberty files")
    return [Path(p) for p in re.findall(r'"([^"]+)"', found.group(1))]


def read_figures(path):
    if not path.is_file():
        raise Failure(f"no sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    if any(key not in figures for key in needed):
        raise Failure(f"{path} gives no power figures")
    return figures


# Liberty

def read_liberty(path, leakage_only=False):
    if not path.is_file():
        raise Failure(f"no Liberty file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    scale = None
    depth = 0
    cell = pin = block = None
    with opener(path, "rt") as lines:
        for line in lines:
            text = line.strip()
            if scale is None and text.startswith("leakage_power_unit"):
                unit = re.search(r"1\s*([pnum])W", text)
                scale = {"p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}[unit.group(1)]
            opening = text.count("{")
            if opening and depth == 1:
                found = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if found:
                    cell = {"pins": {}, "clocks": set(), "kind": "comb", "leakage": None,
                            "default_leakage": None, "functions": {}}
                    cells[found.group(1)] = cell
            elif cell is not None and opening and depth == 2:
                pin = block = None
                found = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if found:
                    pin = found.group(2)
                elif text.startswith("leakage_power"):
                    block = {}
                elif re.match(r"ff\s*\(", text):
                    cell["kind"] = "register"
                elif re.match(r"latch\s*\(", text) and cell["kind"] == "comb":
                    cell["kind"] = "latch"
            if cell is not None and depth >= 2:
                if text.startswith("cell_leakage_power"):
                    cell["leakage"] = float(re.search(r":\s*([-\d.eE+]+)", text).group(1))
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "gate"
                elif block is not None and depth == 3:
                    if text.startswith("value"):
                        block["value"] = float(re.search(r":\s*([-\d.eE+]+)", text).group(1))
                    elif text.startswith("when"):
                        block["when"] = True
                    elif text.startswith("related_pg_pin"):
                        block["pg"] = text.split(":")[1].strip(" ;\"")
                elif pin is not None and depth == 3 and not leakage_only:
                    if text.startswith("direction"):
                        cell["pins"][pin] = text.split(":")[1].strip(" ;\"")
                    elif re.match(r"clock\s*:\s*true", text):
                        cell["clocks"].add(pin)
                    elif text.startswith("function"):
                        cell["functions"][pin] = text.split(":", 1)[1].strip(" ;\"")
            depth += opening - text.count("}")
            if cell is not None and depth == 2 and block is not None and "}" in text:
                # The unconditional value on the supply is the cell's leakage where no
                # cell_leakage_power is given, as in the kit's standard cells.
                if "when" not in block and block.get("pg", "VDD") != "VSS" and "value" in block:
                    cell["default_leakage"] = block["value"]
                block = None
            if depth <= 1:
                cell = pin = block = None
    if scale is None:
        raise Failure(f"{path} gives no leakage_power_unit")
    for cell in cells.values():
        value = cell["leakage"] if cell["leakage"] is not None else cell["default_leakage"]
        cell["leakage_w"] = None if value is None else value * scale
    return cells


def is_buffer(cell):
    inputs = [p for p, d in cell["pins"].items() if d == "input"]
    outputs = [p for p, d in cell["pins"].items() if d == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["kind"] != "comb":
        return None
    function = cell["functions"].get(outputs[0], "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
        return "inverter"
    return None


# Netlist and placement

def net_name(text):
    text = text.strip()
    if not text or re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", text):
        return None
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text = path.read_text()
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        raise Failure(f"{path} holds no module")
    ports = {}
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    body = text[text.index(";", header.end()) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule", "//")):
            continue
        found = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if found:
            for name in found.group(4).split(","):
                name = name.strip()
                if found.group(2) is None:
                    ports[name] = found.group(1)
                else:
                    high, low = int(found.group(2)), int(found.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = found.group(1)
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise Failure(f"{path}: statement does not parse: {statement[:120]}")
        pins = []
        for pin, nets in connection.findall(found.group(3)):
            if nets.startswith("{"):
                parts = nets.strip("{}").split(",")
                for index, part in enumerate(parts):
                    pins.append((f"{pin}[{len(parts) - 1 - index}]", net_name(part)))
            else:
                pins.append((pin, net_name(nets)))
        instances[net_name(found.group(2))] = (found.group(1), pins)
    return ports, instances


def read_placement(path, wanted):
    if not path.is_file():
        raise Failure(f"no DEF {path}")
    places = {}
    scale = 1000.0
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    pending = ""
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                found = component.search(pending)
                if not found:
                    raise Failure(f"{path}: component does not parse or is not placed: {pending.strip()[:120]}")
                pending = ""
                name = unescape(found.group(1))
                if wanted(name):
                    places[name] = (int(found.group(3)) / scale, int(found.group(4)) / scale)
    if not inside:
        raise Failure(f"{path} has no COMPONENTS section")
    return places


# Units by RTL name

def top_unit(name):
    found = re.match(r"u_link(\d)\.(\w+)", name)
    if found:
        link, part = found.groups()
        if part == "u_buffer":
            return f"link {link} buffer"
        if part == "u_receive":
            return f"link {link} CRC check" if name.startswith(f"u_link{link}.u_receive.u_crc.") \
                else f"link {link} receive"
        if part in ("u_link_handshake", "u_write_gate"):
            return f"link {link} receive"
        if part in ("u_read", "u_core_handshake", "u_read_gate"):
            return f"link {link} read"
    found = re.match(r"u_link(\d)_reset_sync\.", name)
    if found:
        return f"link {found.group(1)} receive"
    if name.startswith("u_allocator."):
        return "allocator"
    found = re.match(r"u_spine\.g_lane\[(\d)\]\.", name)
    if found:
        return f"spine lane {found.group(1)} register"
    if name.startswith("u_spine."):
        return "spine returns"
    found = re.match(r"u_strip(\d)\.", name)
    if found:
        return f"vault strip {found.group(1)}"
    if re.match(r"(u_ring_node\.|u_ring_reset_sync\.|ring_out_|ring_rst)", name):
        return "ring node"
    if re.match(r"(u_core_reset_sync\.|core_rst)", name):
        return "core reset"
    if name.startswith("scan_lockup"):
        return "scan"
    return None


def top_pin_unit(name, pin):
    """Unit of a partition pin or a port of the top"""
    bit = re.search(r"\[(\d+)\]$", pin)
    bit = int(bit.group(1)) if bit else 0
    base = re.sub(r"\[\d+\]$", "", pin)
    pair = re.match(r"u_pair(\d)$", name)
    if pair:
        if base == "spine_data":
            return f"spine lane {bit // 256}"
        if base.startswith("spine_"):
            return f"spine lane {bit // 2 if base == 'spine_dest' else bit}"
        if base.startswith("ring_"):
            return "ring node"
        if base.startswith(("vault", "vrst")):
            return f"vault strip {pair.group(1)}"
        if base.startswith("queue_"):
            return "spine returns"
        if base in ("crst_n", "rrst_n"):
            return "core reset" if base == "crst_n" else "ring node"
        return "scan"
    found = re.match(r"link(\d)_", base) or re.match(r"lrst(\d)_n", base)
    if found:
        return f"link {found.group(1)} receive"
    found = re.match(r"vault(\d+)_", base)
    if found:
        return f"vault strip {int(found.group(1)) // 2}"
    found = re.match(r"vrst(\d)_n", base)
    if found:
        return f"vault strip {found.group(1)}"
    if base.startswith(("ring_", "rrst")):
        return "ring node"
    if base == "crst_n":
        return "core reset"
    return "scan"


def pair_unit(name):
    found = re.match(r"u_port(\d)\.(\w+)", name)
    if found:
        port, part = found.groups()
        if part in ("u_write", "u_error_counter", "u_wclk_gate"):
            return f"port {port} write side"
        if part == "u_queue":
            return f"port {port} queue"
        if part in ("u_read", "u_delivered_counter", "u_rclk_gate"):
            return f"port {port} read side"
    if re.match(r"(u_ring_node\.|ring_rst)", name):
        return "ring node"
    if re.match(r"(u_vault_reset_sync\.|core_rst|queue_free|queue_ready)", name):
        return "pins and resets"
    if name.startswith("scan_lockup"):
        return "scan"
    return None


def pair_pin_unit(name, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    found = re.match(r"vault(\d)_", base)
    if found:
        return f"port {found.group(1)} read side"
    if base.startswith("spine_"):
        return "spine inputs"
    if base.startswith("ring_") or base == "rrst_n":
        return "ring node"
    if base.startswith("scan") or base == "test_mode":
        return "scan"
    return "pins and resets"


# Breakdown

class Design:
    def __init__(self, level, ports, instances, libraries):
        self.level = level
        self.ports = ports
        self.instances = instances
        self.libraries = libraries
        self.driver = {}
        self.kinds = {}
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        missing = set()
        for name, (cell, pins) in instances.items():
            liberty = libraries.get(cell)
            if liberty is None:
                if not cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                    missing.add(cell)
                continue
            for pin, net in pins:
                if net is None:
                    continue
                direction = liberty["pins"].get(pin) or liberty["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "output":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append((pin, net))
                elif direction is not None:
                    self.sinks[net].append((name, pin))
        if missing:
            raise Failure(f"no Liberty cell for {', '.join(sorted(missing))}")
        for port, direction in ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("<port>", port))
            else:
                self.sinks[port].append(("<port>", port))

    def cell(self, name):
        return self.libraries[self.instances[name][0]]

    def kind(self, name):
        if name not in self.kinds:
            self.kinds[name] = self.classify(name)
        return self.kinds[name]

    def classify(self, name):
        if name not in self.instances:
            return "physical"
        cell = self.instances[name][0]
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) or cell not in self.libraries:
            return "physical"
        if cell.startswith("fakeregfile") or cell == "vault_pair":
            return "macro"
        liberty = self.libraries[cell]
        if liberty["kind"] != "comb":
            return liberty["kind"]
        return is_buffer(liberty) or "comb"


def lane_busy(activity, lane):
    """Share of core cycles in which a lane carries a beat"""
    launch = f"u_link{lane}.u_read"
    flag = activity.get(f"{launch}.lane_active$_DFF_P_.QN")
    if flag is not None:
        return 1 - flag[1]
    # Without lane_active, the destination bits are one-hot while a beat is on the lane and
    # clear otherwise, so their duties add up to the lane's
    duties = []
    for port in range(16):
        bit = activity.get(f"{launch}.lane_dest[{port}]$_DFF_P_.QN")
        if bit is None:
            raise Failure(f"no activity for {launch}.lane_dest[{port}]")
        duties.append(1 - bit[1])
    return sum(duties)


def trace_clocks(design):
    """Clock-tree cells by root, and each register's root and whether a gate lies on its way"""
    tree = {}
    register_clock = {}
    roots = sorted((p for p in design.ports if p in CLOCK_PORTS), key=lambda p: (p == "sclk", p))
    for port in roots:
        root = CLOCK_PORTS[port]
        work = [(port, False)]
        seen = set()
        while work:
            net, gated = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.sinks.get(net, []):
                if name == "<port>":
                    continue
                kind = design.kind(name)
                liberty = design.cell(name)
                if kind in ("register", "latch", "macro"):
                    if pin in liberty["clocks"] or re.sub(r"\[\d+\]$", "", pin) in liberty["clocks"]:
                        register_clock.setdefault(name, (root, gated))
                        register_clock.setdefault((name, pin), (root, gated))
                    continue
                through = (kind == "gate" and pin in liberty["clocks"]) or kind in ("buffer", "inverter") \
                    or (kind == "comb" and re.search(r"clock_mux\.u_mux$", name) is not None)
                if not through or (name in tree and tree[name] != root):
                    continue
                tree[name] = root
                for _, output in design.outputs[name]:
                    work.append((output, gated or kind == "gate"))
    return tree, register_clock


def attribute(design, named_unit, pin_unit, tree):
    """Unit of every cell: its RTL name, the clock tree, its driver (buffers) or its loads (logic)"""
    units = {}
    for name in design.instances:
        kind = design.kind(name)
        if kind == "physical" or design.instances[name][0] == "vault_pair":
            continue
        if name in tree:
            units[name] = f"{tree[name]} tree"
        else:
            unit = named_unit(name)
            if unit is not None:
                units[name] = unit
            elif kind in ("register", "latch", "macro"):
                raise Failure(f"register {name} has no unit")

    # Loads: what each unnamed cell feeds, counted by unit
    reached = {}

    def terminal(name, pin):
        if name == "<port>":
            return pin_unit("", pin)
        if design.instances[name][0] == "vault_pair":
            return pin_unit(name, pin)
        unit = named_unit(name)
        if unit is None and name in tree:
            unit = f"{tree[name]} tree"
        return unit

    def loads(start):
        stack = [(start, False)]
        active = set()
        while stack:
            name, done = stack.pop()
            if name in reached:
                continue
            if done:
                count = Counter()
                for _, net in design.outputs[name]:
                    for sink, pin in design.sinks.get(net, []):
                        unit = terminal(sink, pin)
                        if unit is not None:
                            count[unit] += 1
                        elif sink in reached:
                            count.update(reached[sink])
                reached[name] = count
                active.discard(name)
                continue
            active.add(name)
            stack.append((name, True))
            for _, net in design.outputs[name]:
                for sink, pin in design.sinks.get(net, []):
                    if terminal(sink, pin) is None and sink not in reached and sink not in active \
                            and sink in design.instances:
                        stack.append((sink, False))
        return reached[start]

    def by_loads(name):
        count = loads(name)
        if not count:
            return "unloaded"
        return max(sorted(count), key=lambda unit: count[unit])

    for name in design.instances:
        if name in units or design.kind(name) in ("physical", "buffer", "inverter"):
            continue
        if design.instances[name][0] == "vault_pair":
            continue
        units[name] = by_loads(name)

    # Buffers and inverters: the unit of the chain's first driver that is no buffer
    chain_root = {}
    for name in design.instances:
        if name in units or design.kind(name) not in ("buffer", "inverter"):
            continue
        walk = [name]
        while True:
            cell_pins = design.instances[walk[-1]][1]
            liberty = design.cell(walk[-1])
            source = next((net for pin, net in cell_pins if liberty["pins"].get(pin) == "input"), None)
            driver = design.driver.get(source, (None, None)) if source else (None, None)
            if driver[0] in design.instances and design.kind(driver[0]) in ("buffer", "inverter") \
                    and driver[0] not in units and driver[0] not in walk:
                walk.append(driver[0])
                continue
            break
        root, pin = driver
        if root is None:
            unit = None
        elif root == "<port>":
            unit = pin_unit("", pin)
        elif design.instances[root][0] == "vault_pair":
            unit = pin_unit(root, pin)
        else:
            unit = units.get(root)
        if root in chain_root:
            root = chain_root[root]
        for member in walk:
            chain_root[member] = root
            units[member] = unit if unit is not None else by_loads(member)
    return units, chain_root


def spine_repeaters(design, units, chain_root):
    """Repeaters of each lane: the chains that start at a lane's launch or east register"""
    chains = {}
    for name, root in chain_root.items():
        if root is None:
            continue
        found = re.match(rf"u_link(\d)\.u_read\.{LANE_PORTS}", root)
        if found:
            chains[name] = (int(found.group(1)), "west")
            continue
        found = re.match(r"u_spine\.g_lane\[(\d)\]\.u_lane\.out_", root)
        if found:
            chains[name] = (int(found.group(1)), "east")
    for name, (lane, chain) in chains.items():
        units[name] = f"spine lane {lane} repeaters"
    return chains


def power_sums(rows, names):
    total = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for i, value in enumerate(rows[name][1:]):
            total[i] += value
    return total


def main():
    parser = argparse.ArgumentParser(description="Power by unit, group and threshold from sign-off's power run")
    parser.add_argument("--level", required=True, choices=["xbar", "vault_pair"])
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder of the level")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--def", dest="placement", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path, help="the level's limits, for the SRAM adders")
    parser.add_argument("--partition", type=Path, help="the partition's sign-off folder (top only)")
    parser.add_argument("--partition-units", type=Path,
                        help="the partition's units.json from this script, for its spine inputs (top only)")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        run(args)
    except Failure as failure:
        print(f"power-breakdown: FAIL: {failure}", flush=True)
        return 1
    return 0


def run(args):
    level = args.level
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    tables = []

    def emit(title, text):
        tables.append(f"{title}\n{'-' * len(title)}\n\n{text}\n")

    # Read sign-off's run
    step(f"{level}: reading the activity of sign-off's power run")
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    step(f"{level}: {len(activity)} pins with activity; reading the instances table")
    rows = read_instances(args.signoff / "power" / "instances.tsv")
    figures = read_figures(args.signoff / "report.json")
    run_log = args.signoff / "activity" / "run.log"
    if not run_log.is_file():
        raise Failure(f"no workload log {run_log}")
    length = re.findall(r"^SIGNOFF reset \S+ (\S+)", run_log.read_text(), re.M)
    if not length:
        raise Failure(f"{run_log} gives no run length")
    run_ns = float(length[0])
    clock_rate = activity.get("cclk", (0, 0))[0]
    if clock_rate <= 0:
        raise Failure("the activity gives no toggle rate for cclk")
    core_period = 2 / clock_rate

    # Check the sums against sign-off's figures
    names = [n for n in rows if not rows[n][0].startswith(("FILLER", "TAPCELL", "DECAP"))]
    internal, switching, leakage, total = power_sums(rows, names)
    limits = tomllib.loads(args.limits.read_text()) if args.limits.is_file() else None
    if limits is None:
        raise Failure(f"no limits file {args.limits}")
    adders = limits.get("power", {}).get("macro_mw", {})
    adder_w = sum(adders.get(rows[n][0], 0.0) * 1e-3 for n in names)
    partition_w = 0.0
    partitions = [n for n in names if rows[n][0] == "vault_pair"]
    if partitions:
        if args.partition is None:
            raise Failure("the top holds partitions, so --partition must name the partition's sign-off")
        partition_w = read_figures(args.partition / "report.json")["power_mw"] * 1e-3 * len(partitions)
    checks = [
        ("internal", internal, figures["internal_power_mw"] * 1e-3),
        ("switching", switching, figures["switching_power_mw"] * 1e-3),
        ("leakage", leakage, figures["leakage_power_mw"] * 1e-3),
        ("instances", total, (figures["internal_power_mw"] + figures["switching_power_mw"]
                              + figures["leakage_power_mw"]) * 1e-3),
        ("power_mw", total + adder_w + partition_w, figures["power_mw"] * 1e-3),
    ]
    check_rows = []
    for label, ours, theirs in checks:
        off = abs(ours - theirs) / theirs if theirs else (0 if ours == 0 else 1)
        check_rows.append([label, mw(ours), mw(theirs), f"{100 * off:.3f}%", "pass" if off <= 0.02 else "FAIL"])
    emit("Totals against sign-off (mW)", rst_table(["sum", "this script", "sign-off", "apart", "within 2%"],
                                                    check_rows))
    step(f"{level}: instances {mw(total)} mW, SRAM adders {mw(adder_w)} mW, partitions {mw(partition_w)} mW, "
         f"against sign-off's {figures['power_mw']:.3f} mW")

    # Liberty views
    libraries_tt = read_power_libraries(args.signoff / "power" / "power.tcl")
    step(f"{level}: reading {len(libraries_tt)} Liberty files of the typical corner")
    libraries = {}
    for path in libraries_tt:
        libraries.update(read_liberty(path))
    leakage_by_corner = {"TT": {cell: data["leakage_w"] for cell, data in libraries.items()}}
    for corner in ("SS", "FF"):
        leakage_by_corner[corner] = {}
        for path in libraries_tt:
            other = path.with_name(path.name.replace("_TT_", f"_{corner}_"))
            if other == path:
                continue
            for cell, data in read_liberty(other, leakage_only=True).items():
                leakage_by_corner[corner][cell] = data["leakage_w"]
    ss_header = next((p for p in libraries_tt if "_TT_" in p.name), None)
    ss_temperature = None
    if ss_header:
        ss_path = ss_header.with_name(ss_header.name.replace("_TT_", "_SS_"))
        opener = gzip.open if ss_path.suffix == ".gz" else open
        with opener(ss_path, "rt") as text:
            for line in text:
                found = re.match(r"\s*nom_temperature\s*:\s*([-\d.]+)", line)
                if found:
                    ss_temperature = float(found.group(1))
                    break

    # Netlist, clocks and units
    step(f"{level}: reading the netlist {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    unlisted = [n for n in instances if n not in rows]
    if unlisted:
        raise Failure(f"{len(unlisted)} netlist instances are not in the instances table, e.g. {unlisted[0]}")
    design = Design(level, ports, instances, libraries)
    tree, register_clock = trace_clocks(design)
    named_unit, pin_unit = (top_unit, top_pin_unit) if level == "xbar" else (pair_unit, pair_pin_unit)
    units, chain_root = attribute(design, named_unit, pin_unit, tree)
    chains = spine_repeaters(design, units, chain_root) if level == "xbar" else {}
    step(f"{level}: {len(tree)} clock-tree cells, {sum(isinstance(k, str) for k in register_clock)} clocked registers and macros, "
         f"{len(chains)} spine repeaters")

    # Groups
    def group_of(name):
        kind = design.kind(name)
        if kind == "macro":
            return "SRAM views"
        if kind == "gate":
            return "clock gates"
        if name in tree:
            return "clock-tree buffers and muxes"
        if kind in ("register", "latch"):
            return "registers and latches"
        if kind == "buffer":
            return "data buffers and delay cells"
        return "combinational"

    logic = [n for n in instances if design.kind(n) != "physical" and instances[n][0] != "vault_pair"]
    spare = [n for n in names if n not in instances]
    if spare:
        raise Failure(f"{len(spare)} instances of the table are not in the netlist, e.g. {spare[0]}")
    zero = [n for n in names if n not in logic and rows[n][4] != 0 and instances[n][0] != "vault_pair"]
    if zero:
        raise Failure(f"{len(zero)} physical cells draw power, e.g. {zero[0]}")

    by_group = defaultdict(list)
    for name in logic:
        by_group[group_of(name)].append(name)
    empty = [g for g in GROUPS if not by_group[g]]
    if empty:
        raise Failure(f"group {', '.join(empty)} comes out empty")
    group_rows = []
    for group in GROUPS:
        sums = power_sums(rows, by_group[group])
        group_rows.append([group, len(by_group[group]), *(mw(v) for v in sums), f"{100 * sums[3] / total:.1f}%"])
    group_rows.append(["all", len(logic), mw(internal), mw(switching), mw(leakage), mw(total), "100.0%"])
    emit("Power by group (mW, TT, the level's own instances)",
         rst_table(["group", "cells", "internal", "switching", "leakage", "total", "share"], group_rows))
    sign_off_groups = [["clock", f"{figures.get('clock_power_mw', 0):.3f}"],
                       ["sequential", f"{figures.get('sequential_power_mw', 0):.3f}"],
                       ["combinational", f"{figures.get('combinational_power_mw', 0):.3f}"],
                       ["macro", f"{figures.get('macro_power_mw', 0):.3f}"]]
    emit("Sign-off's own groups (mW, report figures)", rst_table(["group", "power"], sign_off_groups))

    # Units
    by_unit = defaultdict(list)
    for name in logic:
        by_unit[units.get(name, "unloaded")].append(name)
    unit_rows = []
    for unit in sorted(by_unit, key=lambda u: -power_sums(rows, by_unit[u])[3]):
        members = by_unit[unit]
        sums = power_sums(rows, members)
        registers = sum(1 for n in members if design.kind(n) in ("register", "latch"))
        unit_rows.append([unit, len(members), registers, *(mw(v) for v in sums)])
    emit("Power by unit (mW, TT)",
         rst_table(["unit", "cells", "registers", "internal", "switching", "leakage", "total"], unit_rows))
    (out / "units.json").write_text(json.dumps(
        {u: dict(zip(["internal", "switching", "leakage", "total"], power_sums(rows, m)), cells=len(m))
         for u, m in by_unit.items()}, indent=1))

    # Clock trees with their gates
    tree_rows = []
    for root in sorted(set(tree.values())):
        members = [n for n in logic if tree.get(n) == root]
        gates = [n for n in members if design.kind(n) == "gate"]
        buffers = [n for n in members if n not in gates]
        clocked = [n for n, (r, _) in register_clock.items()
                   if r == root and isinstance(n, str) and design.kind(n) != "macro"]
        behind = [n for n in clocked if register_clock[n][1]]
        tree_rows.append([root, len(buffers), mw(power_sums(rows, buffers)[3]), len(gates),
                          mw(power_sums(rows, gates)[3]), len(clocked), len(behind)])
    emit("Clock trees (mW, TT)", rst_table(["clock", "buffers and muxes", "their power", "gates", "their power",
                                            "registers clocked", "behind a gate"], tree_rows))

    # Blocks: the units rolled up, with the SRAM adders and the partitions
    blocks = defaultdict(float)
    for unit, members in by_unit.items():
        block = re.sub(r"^(link \d).*", r"\1", unit)
        block = re.sub(r"^spine lane \d register$", "spine east registers", block)
        block = re.sub(r"^spine lane \d repeaters$", "spine repeaters", block)
        block = re.sub(r"^vault strip \d$", "vault strips", block)
        block = re.sub(r"^(VCLK|LCLK)\d tree$", r"\1 trees", block)
        block = re.sub(r"^port (\d) .*", r"port \1", block)
        blocks[block] += power_sums(rows, members)[3]
    if adder_w:
        blocks["SRAM adders of the limits"] += adder_w
    if partition_w:
        blocks[f"{len(partitions)} partitions, each as its own sign-off"] += partition_w
    grand = sum(blocks.values())
    block_rows = [[block, mw(value, 2), f"{100 * value / grand:.1f}%"]
                  for block, value in sorted(blocks.items(), key=lambda item: -item[1])]
    block_rows.append(["all", mw(grand, 2), "100.0%"])
    emit("Power by block (mW, TT, as sign-off's total)", rst_table(["block", "power", "share"], block_rows))

    # Names as the first reading grouped them
    prefixes = [("SRAM views (u_link*.u_buffer, u_port*.u_queue)", lambda n: design.kind(n) == "macro"),
                ("rebuffer*", lambda n: n.startswith("rebuffer")),
                ("rebuffer* off the spine", lambda n: n.startswith("rebuffer") and n not in chains),
                ("unnamed _NNNN_", lambda n: re.fullmatch(r"_\d+_", n) is not None),
                ("clkbuf_leaf*", lambda n: n.startswith("clkbuf_leaf")),
                ("clkbuf_* (all)", lambda n: n.startswith("clkbuf")),
                ("load_slew*", lambda n: n.startswith("load_slew")),
                ("remap*", lambda n: n.startswith("remap")),
                ("hold*", lambda n: n.startswith("hold")),
                ("input* and output*", lambda n: re.match(r"(input|output)\d", n) is not None),
                ("u_spine.g_lane*", lambda n: n.startswith("u_spine.g_lane"))]
    for link in range(4):
        prefixes.append((f"u_link{link}.u_receive", lambda n, l=link: n.startswith(f"u_link{l}.u_receive.")))
        prefixes.append((f"u_link{link}.u_read", lambda n, l=link: n.startswith(f"u_link{l}.u_read.")))
    prefix_rows = []
    for label, test in prefixes:
        members = [n for n in logic if test(n)]
        if not members:
            continue
        sums = power_sums(rows, members)
        spine = [n for n in members if n in chains]
        share = defaultdict(float)
        for name in members:
            share[units.get(name, "unloaded")] += rows[name][4]
        largest = max(sorted(share), key=lambda unit: share[unit])
        prefix_rows.append([label, len(members), mw(sums[1]), mw(sums[3]), len(spine),
                            mw(power_sums(rows, spine)[3]), f"{largest} ({mw(share[largest])})"])
    emit("Power by instance name (mW, TT)",
         rst_table(["names", "cells", "switching", "total", "spine repeaters", "their total",
                    "largest unit (mW)"], prefix_rows))

    # SRAM accesses
    emit_macros(emit, design, rows, activity, logic, register_clock, level)

    # Spine
    if level == "xbar":
        inputs = None
        if args.partition_units:
            if not args.partition_units.is_file():
                raise Failure(f"no partition units {args.partition_units}")
            entry = json.loads(args.partition_units.read_text()).get("spine inputs")
            if entry is None:
                raise Failure(f"{args.partition_units} has no unit 'spine inputs'")
            inputs = entry["internal"] + entry["switching"]
        emit_spine(emit, design, rows, activity, chains, core_period, args.placement, by_unit, inputs)

    # Registers clocked without new data
    emit_idle_clocks(emit, design, rows, activity, units, register_clock, logic)

    # Leakage by threshold
    leak_rows = []
    for vt in ("R", "L", "SL"):
        members = [n for n in logic if design.kind(n) != "macro" and instances[n][0].endswith(f"_{vt}")]
        figures_vt = []
        for corner in CORNERS:
            table = leakage_by_corner[corner]
            missing = sorted({instances[n][0] for n in members if table.get(instances[n][0]) is None})
            if missing:
                raise Failure(f"no {corner} leakage for {', '.join(missing[:5])}")
            figures_vt.append(sum(table[instances[n][0]] for n in members))
        leak_rows.append([THRESHOLDS[vt], len(members), *(f"{1e6 * v:.1f}" for v in figures_vt),
                          f"{1e6 * sum(rows[n][3] for n in members):.1f}"])
    others = [n for n in logic if design.kind(n) != "macro" and not re.search(r"_(R|L|SL)$", instances[n][0])]
    if others:
        raise Failure(f"cells without a threshold suffix: {', '.join(sorted({instances[n][0] for n in others}))}")
    macros = [n for n in logic if design.kind(n) == "macro"]
    macro_tt = sum(leakage_by_corner["TT"][instances[n][0]] or 0.0 for n in macros)
    leak_rows.append(["SRAM views (typical view only, estimate)", len(macros), f"{1e6 * macro_tt:.1f}",
                      f"{1e6 * macro_tt:.1f}", f"{1e6 * macro_tt:.1f}",
                      f"{1e6 * sum(rows[n][3] for n in macros):.1f}"])
    emit(f"Leakage by threshold (uW; Liberty, SS at {ss_temperature:g} C; sign-off's TT is state-dependent)",
         rst_table(["threshold", "cells", "SS", "TT", "FF", "sign-off TT"], leak_rows))

    # Write the record's tables
    header = (f"Power breakdown of {level}, generated by scripts/power_breakdown.py from sign-off's folder "
              f"{args.signoff}, netlist {args.netlist} and DEF {args.placement}.\n"
              f"Activity over {figures.get('workload_ns', run_ns):.3f} ns of the {run_ns:.3f} ns workload run, "
              f"core period {1e12 * core_period:.1f} ps.\n")
    (out / "tables.rst").write_text(header + "\n" + "\n".join(tables))
    print("\n".join(tables))
    failed = [row for row in check_rows if row[-1] != "pass"]
    if failed:
        raise Failure(f"the sums are more than 2% from sign-off's: {', '.join(r[0] for r in failed)}")
    step(f"{level}: tables in {out / 'tables.rst'}")


def emit_spine(emit, design, rows, activity, chains, core_period, placement, by_unit, inputs):
    """Lane activity, destination mix and how far each beat travels"""
    wanted = lambda name: name.startswith("u_pair") or name in chains or ".u_lane.out_" in name \
        or re.match(r"u_link\d\.u_read\.lane_data", name) is not None
    places = read_placement(placement, wanted)
    pairs = sorted((int(n[6:]), places[n][0]) for n in places if re.fullmatch(r"u_pair\d", n))
    if len(pairs) != 8:
        raise Failure("the DEF does not place eight partitions")
    edges = [x for _, x in pairs]

    def segment(x):
        index = sum(1 for edge in edges if x >= edge)
        return index  # 0 is west of u_pair0, k over u_pair(k-1) and its east channel

    labels = ["west of u_pair0"] + [f"over u_pair{k}" for k in range(8)]
    east_x = [places[n][0] for n in places if ".u_lane.out_data" in n]
    east_segment = segment(statistics.median(east_x)) if east_x else None
    launch_segment = {}
    for lane in range(4):
        xs = [places[n][0] for n in places if n.startswith(f"u_link{lane}.u_read.lane_data")]
        if not xs or east_segment is None:
            raise Failure(f"the DEF does not place the launch or east registers of lane {lane}")
        launch_segment[lane] = segment(statistics.median(xs))

    power = defaultdict(float)
    counts = Counter()
    for name, (lane, chain) in chains.items():
        if name not in places:
            raise Failure(f"the DEF does not place {name}")
        key = (lane, chain, segment(places[name][0]))
        power[key] += rows[name][1] + rows[name][2]
        counts[key] += 1

    def pin(name, default=None):
        value = activity.get(name)
        if value is None:
            if default is not None:
                return default
            raise Failure(f"no activity for {name}")
        return value

    lanes = []
    for lane in range(4):
        launch = f"u_link{lane}.u_read"
        dest = [1 - pin(f"{launch}.lane_dest[{p}]$_DFF_P_.QN")[1] for p in range(16)]
        active = lane_busy(activity, lane)
        data = [pin(f"{launch}.lane_data[{b}]$_DFF_P_.QN")[0] * core_period for b in range(256)]
        east = [pin(f"u_spine.g_lane[{lane}].u_lane.out_data[{b}]$_DFF_P_.QN")[0] * core_period
                for b in range(256)]
        gate = pin(f"u_spine.g_lane[{lane}].u_lane.u_data_gate.u_icg.GCLK")[0] * core_period / 2
        launch_clock = pin(f"{launch}.u_lane_gate.u_icg.GCLK")[0] * core_period / 2
        lanes.append(dict(active=active, dest=dest, data=statistics.mean(data), east=statistics.mean(east),
                          gate=gate, launch=launch_clock))

    activity_rows = []
    for lane, item in enumerate(lanes):
        pair_share = [(item["dest"][2 * k] + item["dest"][2 * k + 1]) for k in range(8)]
        west = sum(pair_share[:4]) / item["active"] if item["active"] else 0
        activity_rows.append([lane, f"{item['active']:.3f}", f"{item['launch']:.3f}", f"{item['gate']:.3f}",
                              f"{item['data']:.3f}", f"{item['east']:.3f}",
                              f"{item['data'] / item['active']:.3f}" if item["active"] else "-",
                              f"{100 * west:.1f}%"])
    emit("Spine lanes: activity per core cycle",
         rst_table(["lane", "busy share", "launch loads", "east loads", "west data toggles",
                    "east data toggles", "toggles per beat", "beats for u_pair0-3"], activity_rows))

    mix_rows = []
    for lane, item in enumerate(lanes):
        share = [(item["dest"][2 * k] + item["dest"][2 * k + 1]) / item["active"] if item["active"] else 0.0
                 for k in range(8)]
        mix_rows.append([lane] + [f"{100 * s:.1f}" for s in share])
    emit("Destination mix: share of each lane's beats by partition (%)",
         rst_table(["lane"] + [f"u_pair{k}" for k in range(8)], mix_rows))

    segment_rows = []
    for chain in ("west", "east"):
        for lane in range(4):
            values = [power.get((lane, chain, s), 0.0) for s in range(9)]
            segment_rows.append([f"{lane} {chain}"] + [mw(v, 2) for v in values] + [mw(sum(values), 2)])
    for chain in ("west", "east"):
        values = [sum(power.get((l, chain, s), 0.0) for l in range(4)) for s in range(9)]
        segment_rows.append([f"{chain}, all lanes"] + [mw(v, 2) for v in values] + [mw(sum(values), 2)])
    totals = [sum(power.get((l, c, s), 0.0) for l in range(4) for c in ("west", "east")) for s in range(9)]
    segment_rows.append(["all"] + [mw(v, 2) for v in totals] + [mw(sum(totals), 2)])
    cells = [sum(counts.get((l, c, s), 0) for l in range(4) for c in ("west", "east")) for s in range(9)]
    segment_rows.append(["cells"] + [str(c) for c in cells] + [str(sum(cells))])
    launched = ", ".join(f"lane {lane} '{labels[launch_segment[lane]]}'" for lane in range(4))
    emit(f"Spine repeaters by segment (mW, TT, internal and switching; launch registers in {launched}; "
         f"east registers in '{labels[east_segment]}')",
         rst_table(["lane, chain"] + labels + ["all"], segment_rows))

    # Savings if a beat drove only its half, or only up to its partition. The repeaters' power is
    # taken to scale with the share of beats that pass them.
    register_data = defaultdict(float)
    for lane in range(4):
        for name in by_unit.get(f"spine lane {lane} register", []):
            if ".out_data[" in name:
                register_data[lane] += rows[name][1] + rows[name][2]
    half_saving = 0.0
    partition_saving = 0.0
    saving_rows = []
    for lane, item in enumerate(lanes):
        share = [(item["dest"][2 * k] + item["dest"][2 * k + 1]) / item["active"] if item["active"] else 0.0
                 for k in range(8)]
        west_share = sum(share[:4])
        east_chain = sum(power.get((lane, "east", s), 0.0) for s in range(9))
        half = (east_chain + register_data[lane]) * west_share
        beyond = 0.0
        for s in range(9):
            west_power = power.get((lane, "west", s), 0.0)
            east_power = power.get((lane, "east", s), 0.0)
            # A west-chain segment east of the launch registers carries the beats for the partitions
            # under it and beyond, and every east beat up to the east registers; one west of them
            # carries the beats for the partitions under it and further west. The segments that hold
            # the launch or east registers carry every beat of their chain.
            launch = launch_segment[lane]
            if s == launch:
                need_west = 1.0
            elif s > launch:
                need_west = sum(share[k] for k in range(4) if k + 1 >= s) + \
                    (sum(share[4:]) if s <= east_segment else 0)
            else:
                need_west = sum(share[k] for k in range(4) if k + 1 <= s)
            need_east = sum(share[max(s - 1, 4):8]) if s > east_segment else sum(share[4:])
            beyond += west_power * (1 - min(need_west, 1)) + east_power * (1 - min(need_east, 1))
        beyond += register_data[lane] * west_share
        half_saving += half
        partition_saving += beyond
        saving_rows.append([lane, f"{100 * west_share:.1f}%", mw(east_chain), mw(register_data[lane]), mw(half),
                            mw(beyond)])
    saving_rows.append(["spine", "", "", "", mw(half_saving), mw(partition_saving)])
    if inputs is not None:
        # Every partition now sees every beat of its chain. Held data reaches partitions 4-7 only
        # with the east half's beats in (a), and partition k only with beats for k and beyond in (b).
        weight = sum(item["active"] for item in lanes)
        pair_share = [sum(item["dest"][2 * k] + item["dest"][2 * k + 1] for item in lanes) / weight if weight else 0.0
                      for k in range(8)]
        half_inputs = 4 * inputs * sum(pair_share[:4])
        partition_inputs = inputs * sum(sum(pair_share[:k]) for k in range(8))
        saving_rows.append(["partitions' spine inputs", f"{100 * sum(pair_share[:4]):.1f}%",
                            f"{mw(inputs)} each", "", mw(half_inputs), mw(partition_inputs)])
        saving_rows.append(["all", "", "", "", mw(half_saving + half_inputs),
                            mw(partition_saving + partition_inputs)])
    emit("Holding the spine's data (mW, TT, estimate)",
         rst_table(["lane", "beats for u_pair0-3", "east chain", "east registers", "(a) only its half",
                    "(b) only up to its partition"], saving_rows))


def emit_macros(emit, design, rows, activity, logic, register_clock, level):
    """Clock edges at each SRAM, which the views charge alike on either clock pin"""
    root_rate = {clock: activity[port][0] for port, clock in CLOCK_PORTS.items() if port in activity}
    groups = defaultdict(list)
    for name in logic:
        if design.kind(name) == "macro":
            groups[name.split(".g_macro")[0]].append(name)
    result = []
    total_saving = 0.0
    for group in sorted(groups):
        members = groups[group]
        loads = {}
        edges = {}
        enables = {}
        for side in ("rclk", "wclk"):
            root = register_clock.get((members[0], side), (None, False))[0]
            if root not in root_rate:
                raise Failure(f"no clock reaches {members[0]}.{side}")
            edges[side] = sum(activity[f"{m}.{side}"][0] / 2 for m in members)
            loads[side] = activity[f"{members[0]}.{side}"][0] / root_rate[root]
            enable = activity.get(f"{members[0]}.{side[0]}en_in")
            enables[side] = enable[1] if enable else None
        internal = sum(rows[m][1] for m in members)
        read_share = edges["rclk"] / (edges["rclk"] + edges["wclk"]) if edges["rclk"] + edges["wclk"] else 0.0
        beats = None
        saving = None
        found = re.match(r"u_link(\d)\.u_buffer$", group)
        if found and level == "xbar":
            beats = lane_busy(activity, int(found.group(1)))
            # Reads beyond one a launched beat repeat the waiting packet's first body beat
            saving = internal * read_share * max(loads["rclk"] - beats, 0) / loads["rclk"] if loads["rclk"] else 0.0
            total_saving += saving
        result.append([group, len(members), mw(sum(rows[m][4] for m in members)), f"{loads['rclk']:.3f}",
                       f"{loads['wclk']:.3f}", f"{enables['rclk']:.3f}" if enables["rclk"] is not None else "-",
                       f"{beats:.3f}" if beats is not None else "-",
                       mw(saving) if saving is not None else "-"])
    if total_saving:
        result.append(["all", "", "", "", "", "", "", mw(total_saving)])
    emit("SRAM accesses (typical view only, so the power is an estimate)",
         rst_table(["SRAMs", "macros", "total mW", "read clock loads a cycle", "write clock loads a cycle",
                    "ren_in duty", "beats launched a cycle", "reads beyond the beats, mW"], result))


def emit_idle_clocks(emit, design, rows, activity, units, register_clock, logic):
    """Registers clocked in cycles in which they load nothing new"""
    root_rate = {}
    for port, clock in CLOCK_PORTS.items():
        if port in activity:
            root_rate[clock] = activity[port][0]
    registers = [n for n in logic if design.kind(n) in ("register", "latch")]
    details = {}
    for name in registers:
        liberty = design.cell(name)
        clock_pin = next(iter(sorted(liberty["clocks"])), None)
        output = next((p for p, d in sorted(liberty["pins"].items()) if d == "output"), None)
        clock = activity.get(f"{name}.{clock_pin}")
        data = activity.get(f"{name}.{output}")
        if clock is None or data is None:
            raise Failure(f"no activity for the clock or output of {name}")
        edges = clock[0] / 2
        details[name] = (edges, min(data[0], edges))

    # Clock energy a cycle of each register cell, from the registers of that cell that seldom load
    energy = {}
    by_cell = defaultdict(list)
    for name, (edges, loads) in details.items():
        if edges > 0:
            by_cell[design.instances[name][0]].append((loads / edges, rows[name][1] / edges))
    for cell, samples in by_cell.items():
        quiet = [e for share, e in samples if share < 0.01]
        energy[cell] = statistics.median(quiet) if quiet else min(e for _, e in samples)

    table = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name in registers:
        edges, loads = details[name]
        root, through_gate = register_clock.get(name, (None, False))
        rate = root_rate.get(root)
        gated = through_gate or (rate is not None and edges < 0.98 * rate / 2)
        idle = energy.get(design.instances[name][0], 0.0) * max(edges - loads, 0.0)
        entry = table[units.get(name, "unloaded")]
        entry[0] += 1
        entry[1] += gated
        entry[2] += edges
        entry[3] += loads
        entry[4 if not gated else 5] += idle
        entry[6] += rows[name][1]
        entry[7] += (rate / 2) if rate else edges
        # Registers that change in under 1% of their cycles hold a constant or a seldom count
        if not gated and edges and loads < 0.01 * edges:
            entry[8] += idle
    result = []
    for unit, (count, gated, edges, loads, open_idle, gated_idle, internal, full, quiet) in sorted(
            table.items(), key=lambda item: -item[1][4] - item[1][5]):
        result.append([unit, count, gated, f"{100 * edges / full:.1f}%" if full else "-",
                       f"{100 * loads / edges:.1f}%" if edges else "-", mw(internal), mw(open_idle),
                       mw(quiet), mw(gated_idle)])
    result.append(["all", sum(e[0] for e in table.values()), sum(e[1] for e in table.values()), "", "",
                   mw(sum(e[6] for e in table.values())), mw(sum(e[4] for e in table.values())),
                   mw(sum(e[8] for e in table.values())), mw(sum(e[5] for e in table.values()))])
    emit("Registers clocked without new data (TT; idle-cycle clock power is an estimate)",
         rst_table(["unit", "registers", "behind a gate", "clocked cycles", "cycles with a new Q",
                    "register internal mW", "idle clock mW, ungated", "of it, quiet registers",
                    "idle clock mW, gated"], result))


if __name__ == "__main__":
    sys.exit(main())

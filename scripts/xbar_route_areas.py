#!/usr/bin/env python3
"""Router violations of the top by area"""

import argparse
import collections
import re
import sys
from pathlib import Path

BUFFER_SIZE = (8.36, 33.6)
PAIR_SIZE = (58.59, 124.2)
PIN_EDGE = 1.0
BAND = 16.0

COMPONENT = re.compile(r"^\s*- (\S+) (fakeregfile_128x64|vault_pair) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)")
VIOLATION = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \( ?([-\d.]+), ([-\d.]+) ?\) - \( ?([-\d.]+), ([-\d.]+) ?\) on Layer (\S+)")


def read_macros(def_path):
    """Return the buffer macros as (x0, y0, x1, y1, pin x) and the partitions as boxes"""
    units = 1000.0
    buffers, pairs = [], []
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = COMPONENT.match(line)
            if not found:
                continue
            _, master, x, y, orient = found.groups()
            x, y = int(x) / units, int(y) / units
            if master == "vault_pair":
                pairs.append((x, y, x + PAIR_SIZE[0], y + PAIR_SIZE[1]))
            else:
                pin_x = x if orient == "N" else x + BUFFER_SIZE[0]
                buffers.append((x, y, x + BUFFER_SIZE[0], y + BUFFER_SIZE[1], pin_x))
    if len(buffers) != 16 or len(pairs) != 8:
        sys.exit(f"FAIL: {def_path} has {len(buffers)} buffer macros and {len(pairs)} partitions, expected 16 and 8")
    return buffers, pairs


def classify(x, y, buffers, pairs):
    """Name the area of one violation's centre"""
    for x0, y0, x1, y1, pin_x in buffers:
        if y0 <= y <= y1 and abs(x - pin_x) <= PIN_EDGE:
            return "buffer macro pin edges"
    row_left = min(box[0] for box in pairs)
    row_right = max(box[2] for box in pairs)
    row_bottom = min(box[1] for box in pairs)
    row_top = max(box[3] for box in pairs)
    if row_left <= x <= row_right and row_top <= y <= row_top + BAND:
        return "band over the partition row"
    if row_left <= x <= row_right and row_bottom <= y < row_top:
        return "partition row"
    if y < row_bottom:
        return "strip under the partition row"
    return "elsewhere"


def band_detail(x, y, pairs):
    """Say where in the band a violation stands: height over the row and over a partition or a channel"""
    row_top = max(box[3] for box in pairs)
    height = y - row_top
    level = "within 0.5 um (pin band)" if height <= 0.5 else "0.5 to 2 um" if height <= 2.0 else "2 to 16 um"
    over = "above a channel"
    for index, box in enumerate(sorted(pairs)):
        if box[0] <= x <= box[2]:
            over = f"above partition {index}"
    return level, over


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a DEF of the top with its macros placed")
    parser.add_argument("reports", nargs="+", help="the router's violation reports")
    args = parser.parse_args()
    buffers, pairs = read_macros(args.def_file)
    for report in args.reports:
        text = Path(report).read_text()
        areas = collections.Counter()
        layers = collections.defaultdict(collections.Counter)
        kinds = collections.defaultdict(collections.Counter)
        supply = collections.Counter()
        band = collections.Counter()
        columns = collections.Counter()
        count = 0
        for kind, sources, x0, y0, x1, y1, layer in VIOLATION.findall(text):
            count += 1
            x = (float(x0) + float(x1)) / 2
            y = (float(y0) + float(y1)) / 2
            area = classify(x, y, buffers, pairs)
            areas[area] += 1
            layers[area][layer] += 1
            kinds[area][kind.strip()] += 1
            if re.search(r"net:(VDD|VSS)\b", sources):
                supply[area] += 1
            if area == "band over the partition row":
                level, over = band_detail(x, y, pairs)
                band[(level, layer)] += 1
                columns[over] += 1
        if count != text.count("violation type:"):
            sys.exit(f"FAIL: {report}: read {count} of {text.count('violation type:')} violations")
        print(f"{report}: {count} violations")
        for area, number in areas.most_common():
            top_layers = ", ".join(f"{name} {value}" for name, value in layers[area].most_common(4))
            top_kinds = ", ".join(f"{name} {value}" for name, value in kinds[area].most_common(3))
            print(f"  {area:32s} {number:6d}  supply {supply[area]:5d}  layers: {top_layers}  types: {top_kinds}")
        if band:
            print("  band over the partition row, by height over the row and layer:")
            for (level, layer), number in sorted(band.items(), key=lambda item: -item[1])[:10]:
                print(f"    {level:28s} {layer:4s} {number:6d}")
            print("  band over the partition row, by column: " +
                  ", ".join(f"{over} {number}" for over, number in sorted(columns.items())))


if __name__ == "__main__":
    main()

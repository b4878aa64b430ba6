#!/usr/bin/env python3
"""Register file escape routes"""

import re
import sys
from collections import defaultdict

SIZES = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
PITCH = {"M4": 0.048, "M6": 0.064}


def main(path):
    print(f"escape: reading {path}")
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    macros = {}
    for match in re.finditer(r"- (\S+) (fakeregfile_\w+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        width, height = SIZES[match.group(2)]
        x, y = int(match.group(3)), int(match.group(4))
        macros[match.group(1).replace("\\", "")] = (x, y, x + round(width * dbu), y + round(height * dbu))
    if len(macros) < 15:
        raise SystemExit(f"escape: only {len(macros)} register files found")

    # Signal wires on M4 and M6, one (low, high, along) tuple per segment
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = defaultdict(list)
    for match in re.finditer(r"(?:ROUTED|NEW) (M4|M6) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", nets):
        layer = match.group(1)
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        if y1 == y2 and x1 != x2:
            wires[layer].append((min(x1, x2), max(x1, x2), y1))
    print(f"escape: {len(wires['M4'])} M4 and {len(wires['M6'])} M6 horizontal signal segments")

    def tracks_across(layer, x, low, high):
        """Distinct tracks of a layer with a signal segment across the vertical line x between low and high"""
        return len({y for a, b, y in wires[layer] if a < x < b and low <= y <= high})

    middle = (die[0] + die[2]) / 2
    print("escape: M6 tracks with a signal across each register file's inner edge (the edge toward the band)")
    print(f"{'register file':42s} {'used':>5s} {'tracks':>7s}")
    for name, box in sorted(macros.items(), key=lambda item: (item[1][0] < middle, -item[1][3])):
        inner = box[2] if box[0] < middle else box[0]
        used = tracks_across("M6", inner, box[1], box[3])
        total = int((box[3] - box[1]) / dbu / PITCH["M6"])
        print(f"{name:42s} {used:5d} {total:7d}")

    # Gaps between the pairs of a column: M4 tracks across the column's inner edge
    print("escape: M4 and M6 tracks with a signal across the column's inner edge in each gap between pairs")
    print(f"{'column':7s} {'gap from':>9s} {'to':>8s} {'M4 used':>8s} {'M4 tracks':>10s} {'M6 used':>8s} {'M6 tracks':>10s}")
    for column, members in (("west", [b for b in macros.values() if b[0] < middle]),
                            ("east", [b for b in macros.values() if b[0] >= middle])):
        inner = max(b[2] for b in members) if column == "west" else min(b[0] for b in members)
        spans = sorted({(b[1], b[3]) for b in members})
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], high))
            else:
                merged.append((low, high))
        for (_, low), (high, _) in zip(merged, merged[1:]):
            m4 = tracks_across("M4", inner, low, high)
            m6 = tracks_across("M6", inner, low, high)
            print(f"{column:7s} {low / dbu:9.3f} {high / dbu:8.3f} {m4:8d} {int((high - low) / dbu / PITCH['M4']):10d} "
                  f"{m6:8d} {int((high - low) / dbu / PITCH['M6']):10d}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: report_escape.py ROUTED_DEF")
    sys.exit(main(sys.argv[1]))

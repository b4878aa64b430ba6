#!/usr/bin/env python3
"""Compare a metal-only change with its start: cells, pins, supplies and wiring by layer."""

import argparse
import re
import sys
from collections import defaultdict

from metal_trim import HELD, parse_element, read_tech


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {name: body for name, body in
             re.findall(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;\n(.*?)^END \1", text, re.M | re.S)}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in found:
            raise ValueError(f"{path} has no {name} section")
    die = re.search(r"^DIEAREA .*;", text, re.M)
    return found, die.group(0) if die else None


def statements(body):
    named = {}
    for part in re.split(r"(?m)^(?=    - )", body):
        header = re.match(r"    - (\S+)", part)
        if header:
            named[header.group(1).replace("\\", "")] = " ".join(part.split())
    return named


def wiring(body, widths, vias):
    """Rectangles of each net's routing by layer."""
    shapes = {}
    for part in re.split(r"(?m)^(?=    - )", body):
        header = re.match(r"    - (\S+)", part)
        if not header:
            continue
        rects = defaultdict(set)
        match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", part, re.S)
        if match:
            for text in re.split(r"\bNEW\b", match.group(1)):
                if text.strip():
                    for layer, box in parse_element(text.strip(), widths, vias)[0]:
                        rects[layer].add(box)
        shapes[header.group(1).replace("\\", "")] = rects
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("tech_lef")
    parser.add_argument("--changed", required=True, help="the edit's list of route, extend and cut lines")
    parser.add_argument("--windows", help="write the DRC windows (column row, about 10 um) that a changed shape touches")
    arguments = parser.parse_args()
    failures = []

    def check(ok, what):
        print(("  pass  " if ok else "  FAIL  ") + what)
        if not ok:
            failures.append(what)

    try:
        widths, vias = read_tech(arguments.tech_lef)
        changed = set()
        with open(arguments.changed) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] in ("route", "extend", "cut"):
                    changed.add(words[1])
        start, start_die = sections(arguments.start)
        final, final_die = sections(arguments.final)
        print(f"Comparing {arguments.final} with {arguments.start}")

        # Base layers, pins and supplies
        check(start_die == final_die, "die area unchanged")
        start_cells = statements(start["COMPONENTS"])
        final_cells = statements(final["COMPONENTS"])
        differ = sorted(name for name in set(start_cells) | set(final_cells) if start_cells.get(name) != final_cells.get(name))
        check(not differ, f"{len(final_cells)} cells, fill included, each with the start's master and place "
              f"({len(differ)} differ) {differ[:3]}")
        check(statements(start["PINS"]) == statements(final["PINS"]), "pins unchanged")
        check(statements(start["SPECIALNETS"]) == statements(final["SPECIALNETS"]), "supply wiring unchanged")

        # Signal wiring: held layers of every net, all layers of unchanged nets
        start_wires = wiring(start["NETS"], widths, vias)
        final_wires = wiring(final["NETS"], widths, vias)
        new_nets = sorted(set(final_wires) - set(start_wires))
        gone = sorted(set(start_wires) - set(final_wires))
        check(not gone, f"no net removed {gone[:3]}")
        check(set(new_nets) <= changed, f"{len(new_nets)} new nets, each one the edit made")
        held_differ = []
        moved = []
        layer_counts = defaultdict(int)
        for name in sorted(set(start_wires) | set(final_wires)):
            before = start_wires.get(name, {})
            after = final_wires.get(name, {})
            for layer in sorted(set(before) | set(after)):
                if before.get(layer, set()) == after.get(layer, set()):
                    continue
                layer_counts[layer] += 1
                if layer in HELD:
                    held_differ.append(f"{name} on {layer}")
                elif name not in changed:
                    moved.append(f"{name} on {layer}")
        # DRC windows that a changed shape touches, split as the deck splits the die
        if arguments.windows:
            die = [int(value) for value in re.findall(r"-?\d+", final_die)]
            dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(arguments.final).read(), re.M).group(1))
            width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
            columns, rows = -(-int(width * 1000) // 10000), -(-int(height * 1000) // 10000)
            step_x, step_y = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
            windows = set()
            for name in changed:
                before = start_wires.get(name, {})
                after = final_wires.get(name, {})
                for layer in set(before) | set(after):
                    for box in before.get(layer, set()) ^ after.get(layer, set()):
                        for column in range(int((box[0] - die[0]) // step_x), int((box[2] - die[0]) // step_x) + 1):
                            for row in range(int((box[1] - die[1]) // step_y), int((box[3] - die[1]) // step_y) + 1):
                                windows.add((min(column, columns - 1), min(row, rows - 1)))
            with open(arguments.windows, "w") as handle:
                handle.write("# DRC windows (column row) that a changed shape of the metal-only ECO touches, "
                             "written by flow/compare_metal.py\n")
                handle.write("".join(f"{column} {row}\n" for column, row in sorted(windows)))
            print(f"  changed shapes touch {len(windows)} of {columns * rows} DRC windows, listed in {arguments.windows}")

        check(not held_differ, f"wiring from V4 to M9 unchanged on every net ({len(held_differ)} differ) {held_differ[:4]}")
        check(not moved, f"only the {len(changed)} changed nets differ on M1 to V3 ({len(moved)} others) {moved[:4]}")
        print("  nets whose wiring differs, by layer: " + (", ".join(f"{layer} {count}" for layer, count in
              sorted(layer_counts.items())) or "none"))
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"  FAIL  could not read the inputs: {error!r}")
        return 2
    if failures:
        print(f"compare_metal: {len(failures)} checks failed")
        return 1
    print("compare_metal: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

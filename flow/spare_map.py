#!/usr/bin/env python3
"""Spare map of a routed DEF: each group's place, cells and the cells a change has connected."""

import argparse
import os
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--database", required=True, help="name of the database in the map's title")
    arguments = parser.parse_args()
    with open(arguments.def_file) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    groups = defaultdict(dict)
    for name, master, x, y in re.findall(r"^    - (spare_g\d+_\w+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        index, role = re.match(r"spare_g(\d+)_(\w+)", name).groups()
        groups[index][role] = (master.replace("_ASAP7_75t_L", ""), int(x), int(y))
    if not groups:
        print(f"spare_map: no spare cell in {arguments.def_file}")
        return 1

    # A spare is connected when one of its pins is on a net other than its group's tie
    used = set()
    for statement in re.split(r"(?m)^(?=    - )", nets):
        header = re.match(r"    - (\S+)", statement)
        if not header:
            continue
        tie = re.match(r"spare_g(\d+)_tie_lo$", header.group(1))
        if tie:
            pins = re.findall(r"\( (\S+) \w+ \)", statement.split("+")[0])
            if any(not pin.startswith(f"spare_g{tie.group(1)}_") for pin in pins):
                used.add(f"spare_g{tie.group(1)}_tie")
            continue
        for inst in re.findall(r"\( (spare_g\d+_\w+) \w+ \)", statement.split("+")[0]):
            if not inst.endswith("_dff"):
                used.add(inst)

    if os.path.dirname(arguments.out):
        os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(f"# Spare groups of the {arguments.database} database, written by flow/spare_map.py from its routed DEF\n")
        handle.write("# group,x_um,y_um,cells,connected\n")
        for index in sorted(groups):
            cells = groups[index]
            x = min(cell[1] for cell in cells.values()) / dbu
            y = min(cell[2] for cell in cells.values()) / dbu
            names = " ".join(cells[role][0] for role in sorted(cells))
            connected = " ".join(sorted(f"{role}" for role in cells if f"spare_g{index}_{role}" in used))
            handle.write(f"g{index},{x:.3f},{y:.3f},{names},{connected}\n")
    print(f"spare_map: {len(groups)} groups, {sum(len(c) for c in groups.values())} cells, "
          f"{len(used)} connected, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

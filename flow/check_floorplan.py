#!/usr/bin/env python3
"""Floorplan and scan target check."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = ["floorplan_style", "utilization", "aspect", "macro_halo", "pin_channel", "pair_gap_min",
            "pin_layer_ew", "pin_layer_ns", "tile_edge", "line_edge", "control_edge",
            "signal_layers", "clock_layers", "supply_layers", "supply_pin_layer", "scan_chains",
            "scan_clk_chains", "scan_enable", "scan_sync_pattern", "tech_lef", "cell_lefs", "macro_lefs"]

failures = []


def check(ok, what):
    print(("  pass  " if ok else "  FAIL  ") + what)
    if not ok:
        failures.append(what)
    return ok


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}=[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise ValueError(f"settings lack {missing}")
    return values


def read_lef(paths):
    """Size of each macro and the direction of each of its pins."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, die, rows, components, pins, nets, blockages and special wire layers of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": defaultdict(set)}
    design["dbu"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append((x, y, x + count_x * step_x, y, site))
    sections = {name: body for name, body in
                re.findall(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;\n(.*?)^END \1", text, re.M | re.S)}
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path} has no {name} section")
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            component["status"] = place.group(1)
            component["location"] = (int(place.group(2)), int(place.group(3)))
            component["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        design["components"][unescape(words[1])] = component
    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        rect = tuple(int(value) for value in layer.groups()[1:]) if layer else None
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "rect": rect,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in statement,
        }
    for statement in sections["NETS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        design["nets"][unescape(words[1])] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)]
    for statement in sections.get("SPECIALNETS", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+) ", statement):
            design["special_layers"][words[1]].add(layer)
    for statement in sections.get("BLOCKAGES", "").split(";"):
        box = re.search(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if box:
            design["blockages"].append(tuple(int(value) for value in box.groups()))
    return design


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def core_of(design, sizes):
    """Core box: the bounding box of the rows."""
    rows = design["rows"]
    if not rows:
        raise ValueError("the DEF has no rows")
    height = round(sizes[rows[0][4]][1] * design["dbu"])
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)


def macro_key(name):
    for pattern, key in ((r"^u_raw(\d+)\.", "raw{}"), (r"^u_(r[12])\.", "{}"), (r"^g_lmem\[(\d+)\]\.", "lmem{}"),
                         (r"^g_trial\[(\d+)\]\.", "trial{}"), (r"^u_queue(\d+)\.", "queue{}")):
        match = re.match(pattern, name)
        if match:
            return key.format(match.group(1))
    return None


def planned_rows(keys):
    """Macro pairs of each row, west to east, from the floorplan plan."""
    lanes = len([key for key in keys if key.startswith("trial")])
    lmems = len([key for key in keys if key.startswith("lmem")])
    middle = {"north": ["r1"], "south": ["r2"]}
    for index in range(lmems):
        middle["north" if index % 2 == 0 else "south"].append(f"lmem{index}")
    for lane in range(lanes):
        middle["north" if (lane // 2) % 2 == 0 else "south"].append(f"trial{lane}")
    rows = {}
    for row, raw, queue in (("north", ["raw0", "raw1"], ["queue0", "queue1"]),
                            ("south", ["raw2", "raw3"], ["queue2", "queue3"])):
        pairs = [middle[row][i:i + 2] for i in range(0, len(middle[row]), 2)]
        rows[row] = [raw] + pairs + [queue]
    return rows


def check_utilization(start, sizes, settings):
    print("Utilization at the start of placement")
    dbu = start["dbu"]
    core = core_of(start, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    used = 0.0
    unknown = set()
    for component in start["components"].values():
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        used += width * height
    check(not unknown, f"every master has a LEF size (unknown: {sorted(unknown)[:5]})")
    target = 100 * float(settings["utilization"])
    utilization = 100 * used / core_area
    check(abs(utilization - target) <= 1.0, f"utilization {utilization:.2f}% within 1 point of {target:.0f}%")
    return used, core_area


SPARE_GROUP = {"inv_0": "INVx1", "inv_1": "INVx1", "nand2_0": "NAND2xp5", "nand2_1": "NAND2xp5",
               "nor2_0": "NOR2xp33", "nor2_1": "NOR2xp33", "nand3": "NAND3xp33", "nor3": "NOR3xp33",
               "aoi22": "AOI22xp5", "oai22": "OAI22xp5", "xor2": "XOR2xp5", "buf": "BUFx2",
               "dff": "DFFHQNx1", "tie": "TIELOx1"}
SPARE_SUFFIX = "_ASAP7_75t_L"
SPARE_REACH = 20.0


def check_spares(design, sizes, directions, settings, pitch, start_use):
    """Spare groups on their grid: count, cells, ties, open outputs and reach."""
    print("Spare cells")
    dbu = design["dbu"]
    components = design["components"]
    spares = {name: comp for name, comp in components.items() if name.startswith("spare_")}
    if pitch is None:
        check(not spares, f"no spare cell in this database ({len(spares)} found)")
        return
    core = core_of(design, sizes)
    macros = [(box_of(comp, sizes, dbu), comp["halo"] or (0, 0, 0, 0)) for comp in components.values()
              if comp["master"].startswith("fakeregfile") and comp["status"]]
    macro_keepouts = [(b[0] - h[0], b[1] - h[1], b[2] + h[2], b[3] + h[3]) for b, h in macros]
    keepouts = macro_keepouts + list(design["blockages"])

    # One group in each grid square that holds a free row span of a group's
    # width on the sites, clear of the keep-outs and of fixed cells (taps and
    # row ends), with its center inside the square
    columns = max(1, round((core[2] - core[0]) / (pitch * dbu)))
    grid_rows = max(1, round((core[3] - core[1]) / (pitch * dbu)))
    step_x = (core[2] - core[0]) / columns
    step_y = (core[3] - core[1]) / grid_rows
    half_x = round(step_x / 2)
    half_y = round(step_y / 2)
    site = round(sizes[design["rows"][0][4]][0] * dbu)
    group_width = round(sum(sizes[cell + SPARE_SUFFIX][0] for cell in SPARE_GROUP.values()) * dbu)
    height = round(sizes[design["rows"][0][4]][1] * dbu)
    fixed = defaultdict(list)
    for name, comp in components.items():
        if comp["status"] == "FIXED" and not name.startswith("spare_") and not comp["master"].startswith("fakeregfile"):
            box = box_of(comp, sizes, dbu)
            fixed[box[1]].append((box[0], box[1], box[2], box[3]))
    room = set()
    for lx, y, ux, _, _ in design["rows"]:
        free = [(lx, ux)]
        for k in keepouts + fixed[y]:
            if k[1] < y + height and k[3] > y:
                free = [piece for a, b in free for piece in ((a, min(b, k[0])), (max(a, k[2]), b)) if piece[1] > piece[0]]
        for j in range(grid_rows):
            gy = round(core[1] + (j + 0.5) * step_y)
            if not (y >= gy - half_y and y + height <= gy + half_y):
                continue
            for i in range(columns):
                gx = round(core[0] + (i + 0.5) * step_x)
                for a, b in free:
                    first = core[0] + -(-(a - core[0]) // site) * site
                    last = core[0] + ((b - group_width - core[0]) // site) * site
                    low = max(first, core[0] + ((gx - half_x - group_width // 2 - core[0]) // site) * site)
                    high = min(last, gx + half_x - group_width // 2)
                    if any(gx - half_x < x + group_width // 2 < gx + half_x for x in range(low, high + 1, site)):
                        room.add((i, j))
                        break
    groups = defaultdict(dict)
    strays = []
    for name, comp in spares.items():
        match = re.match(r"^spare_g(\d+)_(\w+)$", name)
        if not match:
            strays.append(name)
            continue
        groups[int(match.group(1))][match.group(2)] = (name, comp)
    check(not strays, f"every spare name is spare_gNNN_CELL {strays[:3]}")
    check(len(groups) == len(room), f"{len(groups)} spare groups for {len(room)} grid squares with room for one "
          f"({columns} by {grid_rows} at a {pitch} um pitch)")

    # Cells, ties and open outputs of each group
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    clock_nets = {net for net, pins in design["nets"].items() if ("PIN", "clk") in pins}
    wrong_cells, untied, driven, unclocked, foreign, outside = [], [], [], [], [], []
    area = 0.0
    centers = []
    squares = {}
    for index, cells in sorted(groups.items()):
        masters = {role: comp["master"] for role, (name, comp) in cells.items()}
        expected = {role: cell + SPARE_SUFFIX for role, cell in SPARE_GROUP.items()}
        if masters != expected:
            wrong_cells.append(f"g{index:03d}")
            continue
        tie_name = cells["tie"][0]
        tie_net = net_of.get((tie_name, "L"))
        tie_loads = set(design["nets"].get(tie_net, [])) - {(tie_name, "L")}
        boxes = []
        for role, (name, comp) in cells.items():
            if comp["status"] is None:
                outside.append(name)
                continue
            box = box_of(comp, sizes, dbu)
            boxes.append(box)
            area += (box[2] - box[0]) * (box[3] - box[1]) / dbu ** 2
            if any(box[2] > k[0] and box[0] < k[2] and box[3] > k[1] and box[1] < k[3] for k in keepouts):
                outside.append(name)
            for pin, direction in directions[comp["master"]].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = net_of.get((name, pin))
                if direction == "OUTPUT":
                    if role != "tie" and net is not None:
                        driven.append(f"{name}/{pin}")
                elif role == "dff" and pin == "CLK":
                    if net not in clock_nets:
                        unclocked.append(name)
                elif net != tie_net or tie_net is None:
                    untied.append(f"{name}/{pin}")
        if tie_net is not None:
            foreign += [f"{a}/{b}" for a, b in tie_loads if not a.startswith(f"spare_g{index:03d}_")]
        if boxes:
            center = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                      (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
            centers.append(center)
            squares[index] = (int((center[0] - core[0]) // step_x), int((center[1] - core[1]) // step_y))
    cell_list = ", ".join(f"{SPARE_GROUP[role]}" for role in SPARE_GROUP)
    check(not wrong_cells, f"every group holds exactly {cell_list} {wrong_cells[:3]}")
    check(not untied, f"every spare input and flop D on its own group's tie cell ({len(untied)} not) {untied[:3]}")
    check(not foreign, f"no tie cell drives a pin outside its group {foreign[:3]}")
    check(not driven, f"every spare output unconnected ({len(driven)} connected) {driven[:3]}")
    check(not unclocked, f"every spare flop clocked by clk {unclocked[:3]}")
    check(not outside, f"every spare placed, outside the macro halos and pin channels {outside[:3]}")
    shared = len(squares) - len(set(squares.values()))
    check(shared == 0 and set(squares.values()) <= room, f"one group in each grid square with room ({shared} squares shared, "
          f"{len(set(squares.values()) - room)} groups outside them)")
    print(f"  spares: {len(groups)} groups, {len(spares)} cells, {area:.2f} um2")

    # Reach by Manhattan distance from the standard-cell rows' points
    step = dbu
    worst = (0.0, None)
    worst_channel = 0.0
    channels = list(design["blockages"])
    for lx, y, ux, _, _ in design["rows"]:
        y_mid = y + height / 2
        x = lx + step / 2
        while x < ux:
            in_macro = any(k[0] <= x < k[2] and k[1] <= y_mid < k[3] for k in macro_keepouts)
            in_channel = any(k[0] <= x < k[2] and k[1] <= y_mid < k[3] for k in channels)
            if not in_macro:
                reach = min((abs(x - cx) + abs(y_mid - cy) for cx, cy in centers), default=float("inf")) / dbu
                if in_channel:
                    worst_channel = max(worst_channel, reach)
                elif reach > worst[0]:
                    worst = (reach, (x / dbu, y_mid / dbu))
            x += step
    where = f" at ({worst[1][0]:.1f}, {worst[1][1]:.1f})" if worst[1] else ""
    check(worst[0] <= SPARE_REACH, f"every standard-cell row point within {SPARE_REACH:.0f} um of a group by Manhattan "
          f"distance (farthest {worst[0]:.1f} um{where})")
    print(f"  inside the pin channels the farthest row point is {worst_channel:.1f} um from a group")

    # Utilization with the spares' area
    used, core_area = start_use
    target = 100 * float(settings["utilization"])
    with_spares = 100 * (used + area) / core_area
    check(abs(with_spares - target) <= 1.0, f"utilization with the spares {with_spares:.2f}% within 1 point of {target:.0f}%")


def check_outline(design, sizes, settings):
    print("Outline")
    core = core_of(design, sizes)
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    target = float(settings["aspect"])
    check(abs(aspect / target - 1) <= 0.02, f"core aspect {aspect:.3f} within 2% of {target}")
    die = design["die"]
    check(die[:2] == (0, 0), f"die's lower left corner at the origin ({die[0] / design['dbu']:.3f}, {die[1] / design['dbu']:.3f})")
    return core


def check_macros(design, sizes, settings, core, count):
    print("Macros")
    dbu = design["dbu"]
    macros = {name: comp for name, comp in design["components"].items() if comp["master"].startswith("fakeregfile")}
    check(len(macros) == count, f"{len(macros)} macros found, {count} expected")
    loose = [name for name, comp in macros.items() if comp["status"] not in ("FIXED", "FIRM")]
    check(not loose, f"every macro is fixed {loose[:3]}")
    boxes = {name: box_of(comp, sizes, dbu) for name, comp in macros.items() if comp["status"]}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    check(not outside, f"every macro inside the core {outside[:3]}")
    halo = round(float(settings["macro_halo"]) * dbu)
    no_halo = [name for name, comp in macros.items() if comp["halo"] is None or min(comp["halo"]) < halo]
    check(not no_halo, f"every macro has a halo of at least {settings['macro_halo']} um {no_halo[:3]}")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check(not overlaps, f"no two macros overlap {overlaps[:3]}")

    keys = {macro_key(name): name for name in boxes}
    check(None not in keys, "every macro has a known role")
    if settings["floorplan_style"] == "columns":
        check_columns(design, settings, core, macros, boxes, keys)
        return
    flush = 0.05 * dbu
    channel = float(settings["pin_channel"]) * dbu
    # Pins lie on the west edge in R0 (N); MY (FN) and R180 (S) put them on the east edge
    pin_east = {"N": False, "FS": False, "FN": True, "S": True}
    for row, pairs in planned_rows([key for key in keys if key]).items():
        orients = ("FN", "N") if row == "north" else ("S", "FS")
        problems = []
        west_to_east = []
        for pair in pairs:
            members = [keys.get(key) for key in pair]
            if not all(members):
                problems.append(f"{pair} missing")
                continue
            boxes_pair = [boxes[m] for m in members]
            for member, box, orient in zip(members, boxes_pair, orients):
                if macros[member]["orient"] != orient:
                    problems.append(f"{member} is {macros[member]['orient']}, not {orient}")
                if (core[3] - box[3] if row == "north" else box[1] - core[1]) > flush:
                    problems.append(f"{member} is not flush with the {row} core edge")
                pin_x = box[2] if pin_east.get(macros[member]["orient"]) else box[0]
                if pin_x in (core[0], core[2]):
                    problems.append(f"{member} has its pin edge on the core edge")
            if len(members) == 2:
                gap = boxes_pair[1][0] - boxes_pair[0][2]
                if abs(gap - channel) > 0.5 * dbu:
                    problems.append(f"{pair} pin channel is {gap / dbu:.2f} um")
                if not any(b[0] <= boxes_pair[0][2] and b[2] >= boxes_pair[1][0] for b in design["blockages"]):
                    problems.append(f"{pair} channel has no soft blockage")
            west_to_east.append(boxes_pair[0][0])
        if west_to_east != sorted(west_to_east):
            problems.append("pairs out of plan order")
        plan = ", ".join("(" + ", ".join(pair) + ")" for pair in pairs)
        check(not problems, f"{row} row {plan} west to east, flush with the edge, {'/'.join(orients)} pairs "
              f"facing a {settings['pin_channel']} um channel under a soft blockage {problems[:4]}")


def check_columns(design, settings, core, macros, boxes, keys):
    """Pairs of each column north to south, each flush with its core edge."""
    dbu = design["dbu"]
    flush = 0.05 * dbu
    channel = float(settings["pin_channel"]) * dbu
    gap_min = float(settings["pair_gap_min"]) * dbu
    # Pins lie on the west edge in R0 (N) and MX (FS); MY (FN) and R180 (S) put them on the east edge.
    # The read data lies at the low end in R0 and MY, and at the high end in MX and R180.
    pin_east = {"N": False, "FS": False, "FN": True, "S": True}
    for row, pairs in planned_rows([key for key in keys if key]).items():
        column = "east" if row == "north" else "west"
        problems = []
        spans = []
        for index, pair in enumerate(pairs):
            north_half = 2 * index < len(pairs)
            orients = ("FN", "N") if north_half else ("S", "FS")
            members = [keys.get(key) for key in pair]
            if not all(members):
                problems.append(f"{pair} missing")
                continue
            # A lone macro stands at its column's core edge
            places = ["west", "east"] if len(members) == 2 else ["west" if column == "west" else "east"]
            boxes_pair = [boxes[m] for m in members]
            for member, box, place in zip(members, boxes_pair, places):
                orient = orients[0] if place == "west" else orients[1]
                if macros[member]["orient"] != orient:
                    problems.append(f"{member} is {macros[member]['orient']}, not {orient}")
                pin_x = box[2] if pin_east.get(macros[member]["orient"]) else box[0]
                if pin_x in (core[0], core[2]):
                    problems.append(f"{member} has its pin edge on the core edge")
            edge_box = boxes_pair[0] if column == "west" else boxes_pair[-1]
            if (edge_box[0] - core[0] if column == "west" else core[2] - edge_box[2]) > flush:
                problems.append(f"{pair} is not flush with the {column} core edge")
            if index == 0 and any(core[3] - box[3] > flush for box in boxes_pair):
                problems.append(f"{pair} is not flush with the north core edge")
            if index == len(pairs) - 1 and any(box[1] - core[1] > flush for box in boxes_pair):
                problems.append(f"{pair} is not flush with the south core edge")
            if len(members) == 2:
                gap = boxes_pair[1][0] - boxes_pair[0][2]
                if abs(gap - channel) > 0.5 * dbu:
                    problems.append(f"{pair} pin channel is {gap / dbu:.2f} um")
            low = min(box[1] for box in boxes_pair)
            high = max(box[3] for box in boxes_pair)
            inner = boxes_pair[0][2] if len(members) == 2 or column == "west" else boxes_pair[0][0]
            if not any(b[0] <= inner + 1 and b[2] >= inner - 1 and b[1] <= low + flush and b[3] >= high - flush
                       for b in design["blockages"]):
                problems.append(f"{pair} channel has no soft blockage")
            spans.append((high, low))
        for (high_a, low_a), (high_b, low_b) in zip(spans, spans[1:]):
            if low_a - high_b < gap_min:
                problems.append(f"a gap of {(low_a - high_b) / dbu:.2f} um between pairs")
        if [high for high, _ in spans] != sorted((high for high, _ in spans), reverse=True):
            problems.append("pairs out of plan order")
        plan = ", ".join("(" + ", ".join(pair) + ")" for pair in pairs)
        check(not problems, f"{column} column {plan} north to south, flush with the {column} edge and the end pairs "
              f"with the north and south edges, FN/N pairs in the north half and S/FS in the south, facing a "
              f"{settings['pin_channel']} um channel under a soft blockage, gaps of at least "
              f"{settings['pair_gap_min']} um {problems[:4]}")


def port_groups(pins, settings):
    groups = {"west": [], "east": [], "south": [], "north": []}
    for name in pins:
        base = name.split("[")[0]
        if base.startswith("tile_"):
            groups[settings["tile_edge"]].append(name)
        elif base.startswith("line_"):
            groups[settings["line_edge"]].append(name)
        elif base.startswith(("cfg_", "scan_")) or base in ("clk", "rst_n"):
            groups[settings["control_edge"]].append(name)
    return groups


def check_pins(design, settings, core):
    print("Pins")
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in pins.items() if pin["location"] is None]
    check(not unplaced, f"every port is placed {unplaced[:5]}")
    groups = port_groups(pins, settings)
    other = set(pins) - set(sum(groups.values(), []))
    check(not other, f"every port belongs to an edge group {sorted(other)[:5]}")
    layers = {"west": settings["pin_layer_ew"], "east": settings["pin_layer_ew"],
              "south": settings["pin_layer_ns"], "north": settings["pin_layer_ns"]}
    for edge, names in groups.items():
        wrong = []
        for name in names:
            x, y = pins[name]["location"]
            rect = pins[name]["rect"] or (0, 0, 0, 0)
            on_edge = {"west": x + rect[0] == die[0], "east": x + rect[2] == die[2],
                       "south": y + rect[1] == die[1], "north": y + rect[3] == die[3]}[edge]
            if not on_edge or pins[name]["layer"] != layers[edge]:
                wrong.append(name)
        check(not wrong, f"{len(names)} ports on the {edge} edge on {layers[edge]} {wrong[:5]}")

    # Tile and line buses run from low to high bits toward the north on a west or
    # east edge and toward the east on a north or south edge; the other buses
    # may run either way
    def along_edge(edge, location):
        return location[1] if edge in ("west", "east") else location[0]

    buses = defaultdict(list)
    for name, pin in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and pin["location"]:
            buses[match.group(1)].append((int(match.group(2)), pin["location"]))
    for bus, bits in sorted(buses.items()):
        edge = settings["tile_edge"] if bus.startswith("tile_") else \
            settings["line_edge"] if bus.startswith("line_") else settings["control_edge"]
        along = [along_edge(edge, loc) for _, loc in sorted(bits)]
        if bus.startswith(("tile_", "line_")):
            ordered = along == sorted(along)
        else:
            ordered = along == sorted(along) or along == sorted(along, reverse=True)
        check(ordered, f"{bus} pins in bus order")
    edge = settings["control_edge"]
    if "clk" in pins and pins["clk"]["location"]:
        low, high = (core[0], core[2]) if edge in ("south", "north") else (core[1], core[3])
        clock = along_edge(edge, pins["clk"]["location"])
        offset = abs(clock - (low + high) / 2) / design["dbu"]
        check(offset <= 0.05 * (high - low) / design["dbu"], f"clk {offset:.1f} um from the middle of the {edge} edge")
        if edge == "west":
            group = [along_edge(edge, pins[name]["location"]) for name in groups[edge] if pins[name]["location"]]
            north = sum(1 for position in group if position > clock)
            south = sum(1 for position in group if position < clock)
            check(abs(north - south) <= 0.05 * len(group), f"clk at the middle of its group ({north} pins north, {south} south)")
    else:
        check(False, "clk pin placed")


def check_chains(design, directions, settings):
    print("Scan chains")
    nets = design["nets"]
    pins_of = defaultdict(dict)
    for net, members in nets.items():
        for component, pin in members:
            pins_of[component][pin] = net
    components = design["components"]

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif directions.get(components[component]["master"], {}).get(pin) == "OUTPUT":
                return (component, pin)
        return None

    clock_cache = {}

    def clock_of(net, depth=0):
        if net in clock_cache:
            return clock_cache[net]
        source = driver(net)
        result = None
        if source and source[0] == "PIN":
            result = source[1]
        elif source and depth < 64:
            master = components[source[0]]["master"]
            input_pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"^(BUF|INV|CKINV|HB)", master) else None
            if input_pin and input_pin in pins_of[source[0]]:
                result = clock_of(pins_of[source[0]][input_pin], depth + 1)
        clock_cache[net] = result
        return result

    buffer_cell = re.compile(r"^(BUF|HB|INV|CKINV)")
    inverter_cell = re.compile(r"^(INV|CKINV)")
    # Repair can chain buffers deeply on a wide net such as scan_en (17 levels
    # in the four-lane derivative of release 3.1), and it may use clock
    # inverters there, so the walk takes CKINV cells and stops only at a depth
    # that no tree reaches.
    buffer_depth = 64

    # Sinks of a net, looking through the buffers and inverters that repair adds
    def scan_sinks(net, depth=0):
        found = []
        for component, pin in nets.get(net, []):
            if component == "PIN":
                continue
            master = components[component]["master"]
            if buffer_cell.match(master) and pin == "A" and depth < buffer_depth:
                found += scan_sinks(pins_of[component].get("Y"), depth + 1)
            else:
                found.append((component, pin))
        return found

    # Nets from which a net is reached through buffers and inverters
    def upstream_nets(net, depth=0):
        result = {net}
        source = driver(net)
        if source and source[0] != "PIN" and buffer_cell.match(components[source[0]]["master"]) and depth < buffer_depth:
            result |= upstream_nets(pins_of[source[0]].get("A"), depth + 1)
        return result

    sync = re.compile(settings["scan_sync_pattern"])
    enable_net = pins_of["PIN"].get(settings["scan_enable"])
    count = int(settings["scan_chains"])
    clk_chains = int(settings["scan_clk_chains"])
    lengths = []
    seen = set()
    for chain in range(count):
        net = pins_of["PIN"].get(f"scan_in[{chain}]")
        flops = []
        while net is not None and len(flops) <= len(components):
            sinks = [component for component, pin in scan_sinks(net) if pin == "SI"]
            if len(sinks) != 1:
                break
            flops.append(sinks[0])
            net = pins_of[sinks[0]].get("QN")
        # Look back from the port through its port buffer, which keeps the polarity
        gate = driver(pins_of["PIN"].get(f"scan_out[{chain}]"))
        for _ in range(buffer_depth):
            if gate is None or gate[0] == "PIN" or not re.match(r"^(BUF|HB)", components[gate[0]]["master"]):
                break
            gate = driver(pins_of[gate[0]].get("A"))
        if gate is not None and gate[0] != "PIN" and not components[gate[0]]["master"].startswith("AND2"):
            gate = None
        gated = False
        if gate is not None:
            # Look back through repair buffers from both gate inputs
            inputs = [upstream_nets(pins_of[gate[0]].get(pin)) for pin in ("A", "B")]
            gated = any(net in first and enable_net in second for first, second in (inputs, inputs[::-1]))
        check(bool(flops) and gated, f"chain {chain}: scan_in[{chain}] through {len(flops)} flops, "
              f"then an AND with {settings['scan_enable']}, to scan_out[{chain}]")
        want = "clk" if chain < clk_chains else "cfg_clk"
        clocks = {clock_of(pins_of[flop].get("CLK")) for flop in flops}
        check(clocks == {want}, f"chain {chain}: every flop on {want} ({sorted(map(str, clocks))})")
        check(not flops or not sync.search(flops[-1]), f"chain {chain}: does not end on a synchronizer")
        lengths.append(len(flops))
        seen.update(flops)
    clk_lengths = lengths[:clk_chains]
    check(len(lengths) == count and clk_lengths and max(clk_lengths) - min(clk_lengths) <= 1,
          f"chains 0 to {clk_chains - 1} balanced within one flop ({min(clk_lengths, default=0)} to {max(clk_lengths, default=0)})")
    scan_flops = {name for name, comp in components.items() if comp["master"].startswith("SDF")}
    check(scan_flops == seen, f"every scan flop is on exactly one chain ({len(scan_flops)} scan flops, {len(seen)} chained)")
    synchronizers = [name for name in seen if sync.search(name)]
    check(not synchronizers, f"no synchronizer flop on a chain {synchronizers[:3]}")

    # Inverters between a net and one upstream of it, or None where buffers
    # and inverters do not lead there
    def inversions_from(net, target, depth=0):
        if net == target:
            return 0
        source = driver(net)
        if not source or source[0] == "PIN" or depth >= buffer_depth:
            return None
        master = components[source[0]]["master"]
        if not buffer_cell.match(master):
            return None
        upstream = inversions_from(pins_of[source[0]].get("A"), target, depth + 1)
        if upstream is None:
            return None
        return upstream + (1 if inverter_cell.match(master) else 0)

    # Every clock gate's test pin on the scan enable, through repair buffers and
    # an even number of inverters
    gates = sorted(name for name, comp in components.items() if comp["master"].startswith("ICG"))
    loose = []
    for name in gates:
        inversions = None if enable_net is None else inversions_from(pins_of[name].get("SE"), enable_net)
        if inversions is None or inversions % 2:
            loose.append(name)
    check(bool(gates) and not loose,
          f"every clock gate's test pin on {settings['scan_enable']} ({len(gates)} gates, {len(loose)} off it {loose[:3]})")


def check_layers(design, settings):
    print("Routing layers")
    signal = re.match(r"^M(\d+)-M(\d+)$", settings["signal_layers"])
    clock = re.match(r"^M(\d+)-M(\d+)$", settings["clock_layers"])
    check(bool(signal) and int(signal.group(1)) >= 1 and int(signal.group(2)) == 7,
          f"signal layers {settings['signal_layers']} within M1 to M7, up to M7")
    check(bool(clock) and int(clock.group(1)) >= 1 and int(clock.group(2)) <= 7, f"clock layers {settings['clock_layers']} within M1 to M7")
    check(sorted(settings["supply_layers"].split()) == ["M8", "M9"], f"M8 and M9 reserved for supplies ({settings['supply_layers']})")
    check(settings["supply_pin_layer"] == "M9", "supply pins on M9")
    supply_pins = [pin for pin in design["pins"].values() if pin["special"]]
    check(bool(supply_pins) and all(pin["layer"] == "M9" for pin in supply_pins), "VDD and VSS pins on M9 in the DEF")
    high = [name for name, pin in design["pins"].items() if not pin["special"] and pin["layer"] in ("M8", "M9")]
    check(not high, f"no signal pin on M8 or M9 {high[:3]}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        check({"M8", "M9"} <= layers, f"{net} has straps on M8 and M9 ({sorted(layers)})")
    others = [net for net, layers in design["special_layers"].items() if net not in ("VDD", "VSS") and layers & {"M8", "M9"}]
    check(not others, f"only supplies on M8 and M9 {others[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="placed and stitched DEF")
    parser.add_argument("--macros", type=int, required=True, help="register files that the lane count gives")
    parser.add_argument("--spare-pitch", type=float, help="pitch of the spare grid in um; without it no spare may be present")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
        print(f"Reading {len(lefs)} LEF files, {arguments.start} and {arguments.placed}")
        sizes, directions = read_lef(lefs)
        start = read_def(arguments.start)
        placed = read_def(arguments.placed)
        start_use = check_utilization(start, sizes, settings)
        core = check_outline(placed, sizes, settings)
        check_macros(placed, sizes, settings, core, arguments.macros)
        check_pins(placed, settings, core)
        check_chains(placed, directions, settings)
        check_layers(placed, settings)
        check_spares(placed, sizes, directions, settings, arguments.spare_pitch, start_use)
    except (OSError, ValueError, KeyError, AttributeError, IndexError, subprocess.CalledProcessError) as error:
        print(f"  FAIL  could not read the inputs: {error!r}")
        return 2
    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

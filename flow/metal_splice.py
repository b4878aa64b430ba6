#!/usr/bin/env python3
"""Splice the wiring that the metal route made into the edited layout."""

import argparse
import re
import sys

from metal_trim import parse_element, read_tech


def statements(text):
    """NETS statements of a DEF by net name, with the span of the section."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    parts = re.split(r"(?m)^(?=    - )", section.group(1))
    named = {}
    for part in parts:
        header = re.match(r"    - (\S+)", part)
        if header:
            named[header.group(1).replace("\\", "")] = part
    return section, parts, named


def routing(statement):
    """Routing elements of a net statement, and the statement without them."""
    match = re.search(r"\n      \+ ROUTED (.*?)\s*;\s*$", statement, re.S)
    if not match:
        return [], re.sub(r"\s*;\s*$", "", statement)
    elements = [part.strip() for part in re.split(r"\bNEW\b", match.group(1)) if part.strip()]
    return elements, statement[:match.start()]


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def segment_of(text):
    """Layer and end points of a plain segment element, or None."""
    match = re.fullmatch(rf"(\S+)\s+{POINT}\s+{POINT}", text.strip())
    if not match:
        return None
    layer, x1, y1, e1, x2, y2, e2 = match.groups()
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    return layer, (int(x1), int(y1)), (int(x2), int(y2)), e1, e2


def contacts(text):
    """Points, with their layers, where an element can meet other wiring."""
    found = []
    match = re.match(rf"(\S+)\s+{POINT}", text.strip())
    if not match:
        return found
    layer = match.group(1)
    point = (int(match.group(2)), int(match.group(3)))
    via = re.search(r"\bVIA(\d)(\d)\b", text)
    if via:
        found += [(f"M{via.group(1)}", point), (f"M{via.group(2)}", point)]
    segment = segment_of(text)
    if segment:
        found += [(segment[0], segment[1]), (segment[0], segment[2])]
    if not via and not segment:
        found.append((layer, point))
    return found


def drop_covered(old, new, widths, vias):
    """New segments and patches that lie inside the old wiring of their layer
    add no metal, and would give the extracted net a second path there."""
    old_rects = [rect for text in old for rect in parse_element(text, widths, vias)[0]]
    kept = []
    for text in new:
        if any(token in vias for token in text.split()):
            kept.append(text)
            continue
        rects = parse_element(text, widths, vias)[0]
        if rects and all(any(layer == other and box[0] >= area[0] and box[1] >= area[1] and box[2] <= area[2]
                             and box[3] <= area[3] for other, area in old_rects) for layer, box in rects):
            continue
        kept.append(text)
    return kept, len(new) - len(kept)


def split_at_contacts(old, new):
    """Split each old segment where a new element ends inside it, so that the
    extracted net has a junction there and not two pieces that only touch."""
    points = [contact for text in new for contact in contacts(text)]
    result = []
    splits = 0
    for text in old:
        segment = segment_of(text)
        if not segment:
            result.append(text)
            continue
        layer, start, end, e1, e2 = segment
        inside = sorted({point for name, point in points if name == layer
                         and min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
                         and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
                         and (start[0] == end[0] == point[0] or start[1] == end[1] == point[1])
                         and point not in (start, end)},
                        key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
        if not inside:
            result.append(text)
            continue
        corners = [start] + inside + [end]
        for index in range(len(corners) - 1):
            a, b = corners[index], corners[index + 1]
            first = f" {e1}" if index == 0 and e1 else ""
            last = f" {e2}" if index == len(corners) - 2 and e2 else ""
            result.append(f"{layer} ( {a[0]} {a[1]}{first} ) ( {b[0]} {b[1]}{last} )")
        splits += len(inside)
    return result, splits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="the edited DEF, cut back from the pins that left its nets")
    parser.add_argument("routed", help="the DEF of the metal route")
    parser.add_argument("nets", help="the edit's list of route and extend lines")
    parser.add_argument("tech_lef")
    parser.add_argument("out")
    parser.add_argument("--pin-order", required=True, help="the start's ports in the order of its database")
    arguments = parser.parse_args()
    try:
        changed = set()
        with open(arguments.nets) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] in ("route", "extend"):
                    changed.add(words[1])
        with open(arguments.edited) as handle:
            edited = handle.read()
        with open(arguments.routed) as handle:
            routed = handle.read()
        section, parts, base = statements(edited)
        _, _, scratch = statements(routed)
        added = 0
        splits = 0
        dropped = 0
        widths, vias = read_tech(arguments.tech_lef)
        for index, part in enumerate(parts):
            header = re.match(r"    - (\S+)", part)
            if not header or header.group(1).replace("\\", "") not in changed:
                continue
            name = header.group(1).replace("\\", "")
            if name not in scratch:
                raise ValueError(f"the metal route has no net {name}")
            old, head = routing(part)
            new, _ = routing(scratch[name])
            if not new:
                raise ValueError(f"the metal route left {name} unrouted")
            new, covered = drop_covered(old, new, widths, vias)
            dropped += covered
            old, split = split_at_contacts(old, new)
            splits += split
            parts[index] = head + "\n      + ROUTED " + "\n      NEW ".join(old + new) + " ;\n"
            added += len(new)
            changed.discard(name)
        if changed:
            raise ValueError(f"nets missing from the edited layout: {sorted(changed)[:5]}")
        spliced = edited[:section.start(1)] + "".join(parts) + edited[section.end(1):]

        # Put the ports in the start database's order, since a database read
        # from a DEF takes the DEF's order, which lists the supplies first
        with open(arguments.pin_order) as handle:
            order = [line.strip() for line in handle if line.strip()]
        pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", spliced, re.M | re.S)
        entries = {}
        for part in re.split(r"(?m)^(?=    - )", pins.group(1)):
            header = re.match(r"    - (\S+)", part)
            if header:
                entries[header.group(1)] = part
        if sorted(entries) != sorted(order):
            raise ValueError(f"the ports of the layout and of the start differ: {sorted(set(entries) ^ set(order))[:5]}")
        spliced = spliced[:pins.start(1)] + "".join(entries[name] for name in order) + spliced[pins.end(1):]
        with open(arguments.out, "w") as handle:
            handle.write(spliced)
        print(f"metal_splice: {added} routing elements spliced into {arguments.out}, "
              f"{splits} old segments split where a branch meets them, {dropped} new pieces inside old wiring dropped")
    except (OSError, ValueError) as error:
        print(f"metal_splice: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cut the wiring of nets back from the pins that a metal-only change took off them."""

import argparse
import re
import sys
from collections import defaultdict

HELD = {"V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"}


def read_tech(path):
    """Routing layer widths and each via's rectangles by layer, in database units."""
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE ROUTING", body):
            widths[name] = round(float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1)) * dbu)
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                rects.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        vias[name] = rects
    return widths, vias


def parse_element(text, widths, vias):
    """Rectangles (layer, box) of one routing element such as 'M2 ( x y ) ( * y2 )' or 'M1 ( x y ) VIA12'."""
    tokens = re.findall(r"\([^)]*\)|RECT|\S+", text)
    layer = tokens[0]
    rects = []
    names = set()
    point = None
    ext_at = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            if point is not None and layer in widths:
                half = widths[layer] // 2
                begin = half if ext_at is None else ext_at
                end = half if ext is None else ext
                if point[1] == y:
                    low, high = sorted((point[0], x))
                    rects.append((layer, (low - (begin if point[0] <= x else end), y - half,
                                          high + (end if point[0] <= x else begin), y + half)))
                else:
                    low, high = sorted((point[1], y))
                    rects.append((layer, (x - half, low - (begin if point[1] <= y else end),
                                          x + half, high + (end if point[1] <= y else begin))))
            point = (x, y)
            ext_at = ext
            names.add(layer)
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("()").split())
            rects.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            names.add(layer)
            index += 1
        elif token in vias:
            via_layers = []
            for via_layer, box in vias[token]:
                rects.append((via_layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])))
                if via_layer not in via_layers:
                    via_layers.append(via_layer)
                names.add(via_layer)
            metals = [name for name in via_layers if name in widths]
            layer = next((name for name in metals if name != layer), layer)
        elif token == "TAPER":
            # A tapered segment takes the layer's default width, as every segment here
            pass
        elif token in ("MASK", "TAPERRULE", "STYLE", "VIRTUAL"):
            raise ValueError(f"unsupported routing keyword {token} in '{text}'")
        else:
            raise ValueError(f"unknown via or token {token} in '{text}'")
        index += 1
    return rects, names


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(rects_a, rects_b):
    return any(la == lb and touches(ba, bb) for la, ba in rects_a for lb, bb in rects_b)


def trim_net(name, routing, cuts, keeps, widths, vias, report):
    """Routing text of a net without the branches to its cut pins."""
    texts = [part.strip() for part in re.split(r"\bNEW\b", routing)]
    elements = [(text, *parse_element(text, widths, vias)) for text in texts if text]
    pin_rects = {"cut": [("M1", box) for box in cuts], "keep": [("M1", box) for box in keeps]}
    on_keep = [connected(rects, pin_rects["keep"]) for _, rects, _ in elements]
    on_cut = [connected(rects, pin_rects["cut"]) for _, rects, _ in elements]

    # Drop what lands on a cut pin, then every dangling part below V4 that
    # reaches no kept pin. A dangling part that holds wiring from V4 up stays,
    # since those layers are held.
    alive = [not (cut and not keep) for cut, keep in zip(on_cut, on_keep)]
    neighbours = defaultdict(set)
    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            if connected(elements[i][1], elements[j][1]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    held = [bool(names & HELD) for _, _, names in elements]
    # What meets the held wiring stays too, so that no held via is left with a
    # bare pad below it
    anchored = [held[i] or any(held[j] for j in neighbours[i]) for i in range(len(elements))]

    def parts(without):
        seen = set()
        found = []
        for start in range(len(elements)):
            if not alive[start] or start == without or start in seen:
                continue
            part = []
            stack = [start]
            seen.add(start)
            while stack:
                i = stack.pop()
                part.append(i)
                for j in neighbours[i]:
                    if alive[j] and j != without and j not in seen:
                        seen.add(j)
                        stack.append(j)
            found.append(part)
        return found

    changed = True
    while changed:
        changed = False
        for junction in [None] + list(range(len(elements))):
            if junction is not None and not alive[junction]:
                continue
            for part in parts(junction):
                if not any(on_keep[i] or anchored[i] for i in part):
                    for i in part:
                        alive[i] = False
                    changed = True

        # Drop a via whose pad on one side now meets nothing. A via that
        # meets held wiring goes only where another wire still covers the
        # held via's pad, so that the held via never loses its landing.
        for i, (text, rects, names) in enumerate(elements):
            if not alive[i] or held[i] or not any(token in vias for token in text.split()):
                continue
            layers = sorted(name for name in names if name in widths)
            for layer in layers:
                pads = [(name, box) for name, box in rects if name == layer]
                if on_keep[i] and layer == "M1":
                    continue
                if any(alive[j] and connected(pads, elements[j][1]) for j in neighbours[i]):
                    continue
                if anchored[i]:
                    others = [name for name in layers if name != layer]
                    covered = all(
                        any(alive[k] and k != i and connected([r for r in elements[j][1] if r[0] in others], elements[k][1])
                            for k in neighbours[j])
                        for j in neighbours[i] if held[j])
                    if not covered:
                        continue
                alive[i] = False
                changed = True
                break

    # Wiring left with nothing but the vias on its pins is taken up whole, and
    # the net is routed again
    if not any(alive[i] and text.split()[0] != "M1" and not any(token in vias for token in text.split())
               for i, (text, _, _) in enumerate(elements)):
        alive = [False] * len(elements)
        report.append(f"{name}: taken up whole, to be routed again")
        return_empty = True
    else:
        return_empty = False

    # The kept pins that the wiring reached before must still be one tree
    pins_before = [k for k, box in enumerate(keeps) if any(connected(rects, [("M1", box)]) for _, rects, _ in elements)]
    if return_empty:
        pins_before = []
    parent = list(range(len(elements)))
    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i
    for i in range(len(elements)):
        for j in neighbours[i]:
            if alive[i] and alive[j]:
                parent[root(i)] = root(j)
    trees = set()
    for k in pins_before:
        reached = [i for i, element in enumerate(elements) if alive[i] and connected(element[1], [("M1", keeps[k])])]
        if not reached:
            raise ValueError(f"{name}: a kept pin at {keeps[k]} lost its wiring")
        trees.add(root(reached[0]))
    if len(trees) > 1:
        raise ValueError(f"{name}: cutting left the kept pins in {len(trees)} trees")

    still = [element[0] for i, element in enumerate(elements) if alive[i] and on_cut[i]]
    if still:
        raise ValueError(f"{name}: wiring on a cut pin is also on a kept pin: {still[:2]}")
    removed = [element for i, element in enumerate(elements) if not alive[i]]
    high = sorted({layer for _, _, names in removed for layer in names} & HELD)
    if high:
        raise ValueError(f"{name}: the cut would take wiring off {high}")
    for text, _, _ in removed:
        report.append(f"{name}: removed {text}")
    kept = [element[0] for i, element in enumerate(elements) if alive[i]]
    if not kept:
        return None
    return "+ ROUTED " + "\n      NEW ".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("nets", help="the edit's list of route, extend, cut and keep lines")
    parser.add_argument("tech_lef")
    parser.add_argument("def_out")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        widths, vias = read_tech(arguments.tech_lef)
        cuts = defaultdict(list)
        keeps = defaultdict(list)
        with open(arguments.nets) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] in ("cut", "keep"):
                    (cuts if words[0] == "cut" else keeps)[words[1]].append(tuple(int(v) for v in words[2:6]))
        with open(arguments.def_in) as handle:
            text = handle.read()
        report = []
        done = set()

        # Rewrite the routing of each net that lost pins
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        statements = re.split(r"(?m)^(?=    - )", nets.group(1))
        for index, statement in enumerate(statements):
            header = re.match(r"    - (\S+)", statement)
            if not header or header.group(1).replace("\\", "") not in cuts:
                continue
            name = header.group(1).replace("\\", "")
            routed = re.search(r"\n      \+ ROUTED (.*?)\s*;\s*$", statement, re.S)
            if not routed:
                raise ValueError(f"{name} has no routing")
            new = trim_net(name, routed.group(1), cuts[name], keeps[name], widths, vias, report)
            statements[index] = statement[:routed.start()] + (f"\n      {new}" if new else "") + " ;\n"
            done.add(name)
        body = "".join(statements)
        missing = sorted(set(cuts) - done)
        if missing:
            raise ValueError(f"no routed net {missing[:5]}")
        with open(arguments.def_out, "w") as handle:
            handle.write(text[:nets.start(1)] + body + text[nets.end(1):])
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print(f"metal_trim: {len(done)} nets cut back, {len(report)} routing elements removed, none from V4 up")
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"metal_trim: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import gzip
import re
import sys


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# LEF

def read_lef(path, top):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if top not in macros:
        raise Unreadable(f"{path}: no MACRO {top} (found {', '.join(macros) or 'none'})")
    body = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: MACRO {top} has no END")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        name, block = match.group(1), match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no DIRECTION")
        pins[name.replace("\\", "")] = (direction.group(1).lower(), use.group(1).lower() if use else "signal")
    if not pins:
        raise Unreadable(f"{path}: MACRO {top} has no pins")
    return pins


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"{path}: cannot read Liberty near character {position}")
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    if position != len(text):
        raise Unreadable(f"{path}: cannot read Liberty near character {position}")
    return tokens


def read_liberty(path, top):
    tokens = liberty_tokens(read_text(path), path)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)

    # Read statements: 'name : value ;', 'name (args) ;' and 'name (args) { ... }'
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if index + 1 >= count:
            raise Unreadable(f"{path}: file ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end])
            index = end + 1 if end < count and tokens[end] == ";" else end
            continue
        if following != "(":
            raise Unreadable(f"{path}: unexpected '{following}' after '{token}'")
        end = index + 2
        args = []
        while end < count and tokens[end] != ")":
            if tokens[end] != ",":
                args.append(tokens[end])
            end += 1
        if end + 1 >= count:
            raise Unreadable(f"{path}: file ends inside '{token}'")
        if tokens[end + 1] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index = end + 2
        else:
            stack[-1].attributes[token] = args
            index = end + 2 if tokens[end + 1] == ";" else end + 1
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced '{{'")

    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    cells = [group for group in library.groups if group.kind == "cell"]
    names = [cell.args[0] if cell.args else "" for cell in cells]
    if top not in names:
        raise Unreadable(f"{path}: no cell {top} (found {', '.join(names) or 'none'})")
    cell = cells[names.index(top)]
    types = {group.args[0]: group for group in library.groups if group.kind == "type" and group.args}

    pins = {}
    supplies = set()
    arcs = {}
    for group in cell.groups:
        if group.kind == "pg_pin":
            supplies.add(group.args[0])
        elif group.kind == "pin":
            for name in group.args:
                pins[name] = group.attributes.get("direction")
                arcs[name] = edge_delays(group)
        elif group.kind == "bus":
            bus = group.args[0]
            members = [member for member in group.groups if member.kind == "pin"]
            for member in members:
                for name in member.args:
                    pins[name] = member.attributes.get("direction", group.attributes.get("direction"))
                    arcs[name] = edge_delays(member)
            if not members:
                kind = types.get(group.attributes.get("bus_type"))
                if kind is None:
                    raise Unreadable(f"{path}: bus {bus} has no pins and no known bus_type")
                for name in bit_names(bus, int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])):
                    pins[name] = group.attributes.get("direction")
    missing = sorted(name for name, direction in pins.items() if not direction)
    if missing:
        raise Unreadable(f"{path}: pins without a direction: {', '.join(missing[:5])}")
    return pins, supplies, arcs


def edge_delays(pin):
    """Smallest delay of the pin's clock-to-output arcs, or None"""
    values = []
    for timing in pin.groups:
        if timing.kind != "timing" or timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall") and "values" in table.attributes:
                for row in table.attributes["values"]:
                    values.extend(float(value) for value in row.split(","))
    return min(values) if values else None


# Netlist

def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        raise Unreadable(f"{path}: no module {top}")
    close = text.find(");", start.end())
    end = text.find("endmodule", start.end())
    if close < 0 or end < 0:
        raise Unreadable(f"{path}: module {top} is not closed")
    header = text[start.end():close]
    body = text[close + 2:end]

    declarations = {}
    listed = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)

    # Read ANSI ports from the header, or names alone
    direction = None
    msb = lsb = None
    for item in header.split(","):
        match = declaration.match(item)
        if match:
            direction = match.group(1)
            msb, lsb = (int(match.group(2)), int(match.group(3))) if match.group(2) else (None, None)
            name = match.group(4).strip()
            declarations[name.lstrip("\\")] = (direction, msb, lsb)
        elif direction is not None:
            declarations[item.strip().lstrip("\\")] = (direction, msb, lsb)
        name = (match.group(4) if match else item).strip().lstrip("\\")
        if name:
            listed.append(name)

    # Read the port declarations of the body
    for statement in body.split(";"):
        match = declaration.match(statement)
        if not match:
            continue
        msb, lsb = (int(match.group(2)), int(match.group(3))) if match.group(2) else (None, None)
        for name in match.group(4).split(","):
            declarations[name.strip().lstrip("\\")] = (match.group(1), msb, lsb)

    undeclared = [name for name in listed if name not in declarations]
    if undeclared:
        raise Unreadable(f"{path}: ports without a direction: {', '.join(undeclared[:5])}")
    pins = {}
    for name in listed:
        direction, msb, lsb = declarations[name]
        for bit in bit_names(name, msb, lsb):
            pins[bit] = direction
    if not pins:
        raise Unreadable(f"{path}: module {top} has no ports")
    return pins


# Comparison

def compare(label, reference, other, misses):
    """Print and count the pins that differ between two {pin: direction} maps"""
    only_reference = sorted(set(reference) - set(other))
    only_other = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for name in only_reference:
        misses.append(f"{label}: {name} is missing")
    for name in only_other:
        misses.append(f"{label}: {name} is extra")
    for name in turned:
        misses.append(f"{label}: {name} is {other[name]}, netlist has {reference[name]}")
    status = "ok" if not (only_reference or only_other or turned) else "MISS"
    print(f"views: {label}: {len(other)} pins, {len(only_reference)} missing, "
          f"{len(only_other)} extra, {len(turned)} of another direction: {status}")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree on pins and directions.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slow", required=True, help="slow corner Liberty")
    parser.add_argument("--fast", required=True, help="fast corner Liberty")
    args = parser.parse_args()

    try:
        print(f"views: reading {args.netlist}")
        netlist = read_netlist(args.netlist, args.top)
        print(f"views: reading {args.lef}")
        lef = read_lef(args.lef, args.top)
        libraries = {}
        for corner in ("slow", "fast"):
            path = getattr(args, corner)
            print(f"views: reading {path}")
            libraries[corner] = read_liberty(path, args.top)
    except Unreadable as error:
        print(f"views: cannot read {error}")
        return 2

    misses = []
    print(f"views: netlist: module {args.top}, {len(netlist)} pins")

    # Compare the abstract's signal pins with the netlist
    supplies = {name: use for name, (direction, use) in lef.items() if use in ("power", "ground")}
    signals = {name: direction for name, (direction, use) in lef.items() if name not in supplies}
    compare("LEF", netlist, signals, misses)
    print(f"views: LEF supply pins: {', '.join(f'{name} ({use})' for name, use in sorted(supplies.items())) or 'none'}")
    for use in ("power", "ground"):
        if use not in supplies.values():
            misses.append(f"LEF: no {use} pin")
    for name in supplies:
        if name in netlist:
            misses.append(f"LEF: supply pin {name} is a signal port of the netlist")

    # Compare each Liberty view with the netlist
    for corner, (pins, pg_pins, arcs) in libraries.items():
        compare(f"Liberty {corner}", netlist, pins, misses)
        unknown = sorted(pg_pins - set(supplies))
        for name in unknown:
            misses.append(f"Liberty {corner}: supply pin {name} is not a LEF supply pin")

    # Check that the fast view has its own clock-to-output
    # With both corners in one session the fast view took the slow arcs, which hides hold at the top.
    slow_arcs = libraries["slow"][2]
    fast_arcs = libraries["fast"][2]
    outputs = sorted(name for name in slow_arcs if slow_arcs[name] is not None and fast_arcs.get(name) is not None)
    slower = [name for name in outputs if fast_arcs[name] >= slow_arcs[name]]
    for name in slower:
        misses.append(f"Liberty fast: {name} clock-to-output {fast_arcs[name]:.1f} is not below slow {slow_arcs[name]:.1f}")
    if not outputs:
        misses.append("Liberty: no output has a clock-to-output arc in both corners")
    else:
        ratio = max(fast_arcs[name] / slow_arcs[name] for name in outputs)
        print(f"views: clock-to-output at {len(outputs)} outputs, fast over slow at most {ratio:.2f}: "
              f"{'ok' if not slower else 'MISS'}")

    for miss in misses:
        print(f"views: MISS {miss}")
    print(f"views: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

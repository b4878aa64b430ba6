#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import fnmatch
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


def base_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def gds_top_cells(path):
    """Names of the cells that no other cell of a GDS stream places"""
    defined, placed = [], set()
    try:
        with open(path, "rb") as handle:
            while True:
                header = handle.read(4)
                if len(header) < 4:
                    raise Unreadable(f"{path}: the stream ends without ENDLIB")
                length = int.from_bytes(header[:2], "big")
                record = header[2]
                if length < 4:
                    raise Unreadable(f"{path}: a record of length {length}")
                if record in (0x06, 0x12):
                    name = handle.read(length - 4).rstrip(b"\0").decode("ascii")
                    (defined.append if record == 0x06 else placed.add)(name)
                else:
                    handle.seek(length - 4, 1)
                if record == 0x04:
                    break
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    return [name for name in defined if name not in placed]


def plain(name):
    return name.replace("\\", "")


# DEF

def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    """Ports of a DEF: {name: (direction, use, shapes)}, the die box and the units"""
    pins = {}
    units = die = None
    section = []
    in_pins = False
    try:
        with open(path) as handle:
            for line in handle:
                if not in_pins:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        if len(numbers) != 4:
                            raise Unreadable(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                        die = tuple(numbers)
                    elif re.match(r"PINS\s+\d+\s*;", line):
                        in_pins = True
                        declared = int(line.split()[1])
                    continue
                if line.startswith("END PINS"):
                    break
                section.append(line)
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before the pins")
    if not in_pins:
        raise Unreadable(f"{path}: no PINS section")

    # Read each pin statement: its ports, each with layers, rectangles and a place
    for statement in " ".join(section).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: cannot read pin statement '{statement.strip()[:80]}'")
        name = plain(tokens[1])
        direction = use = None
        ports = [{"rects": [], "place": None}]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                index += 1
                continue
            if token == "DIRECTION":
                direction = tokens[index + 1].lower()
                index += 2
            elif token == "USE":
                use = tokens[index + 1].lower()
                index += 2
            elif token == "PORT":
                if ports[-1]["rects"] or ports[-1]["place"]:
                    ports.append({"rects": [], "place": None})
                index += 1
            elif token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                if tokens[index] == "MASK" or tokens[index] == "SPACING" or tokens[index] == "DESIGNRULEWIDTH":
                    index += 2
                numbers = [tokens[index + offset] for offset in (1, 2, 5, 6)]
                if tokens[index] != "(" or tokens[index + 4] != "(":
                    raise Unreadable(f"{path}: pin {name}: cannot read LAYER {layer}")
                ports[-1]["rects"].append((layer, *map(int, numbers)))
                index += 8
            elif token in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 1] != "(":
                    raise Unreadable(f"{path}: pin {name}: cannot read {token}")
                ports[-1]["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
            elif token in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: pin {name}: {token} shapes are not read by this check")
            elif token in ("NET", "SPECIAL"):
                index += 2 if token == "NET" else 1
            else:
                index += 1
        if direction is None:
            raise Unreadable(f"{path}: pin {name} has no DIRECTION")
        shapes = []
        for port in ports:
            if not port["rects"]:
                continue
            if port["place"] is None:
                raise Unreadable(f"{path}: pin {name} has a port without a place")
            x, y, orientation = port["place"]
            for layer, x1, y1, x2, y2 in port["rects"]:
                ax, ay = orient(x1, y1, orientation)
                bx, by = orient(x2, y2, orientation)
                shapes.append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name] = (direction, use or "signal", sorted(shapes))
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS {declared} declared, {len(pins)} read")
    return pins, die, units


# LEF

def read_lef(path, top, units):
    """Pins of the abstract, shapes in DEF units of the DEF's frame, and its outline"""
    text = read_text(path)
    text = re.sub(r"#[^\n]*", "", text)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if top not in macros:
        raise Unreadable(f"{path}: no MACRO {top} (found {', '.join(macros) or 'none'})")
    body = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: MACRO {top} has no END")
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body.group(1), re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {top} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body.group(1), re.M)
    origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    foreign = re.search(rf"^\s*FOREIGN\s+{re.escape(top)}\s+([-\d.]+)\s+([-\d.]+)\s*;", body.group(1), re.M)
    if not foreign:
        raise Unreadable(f"{path}: MACRO {top} has no FOREIGN {top} with a point")

    def to_units(value):
        return round(value * units)

    outline = (to_units(-origin_x), to_units(-origin_y),
               to_units(float(size.group(1)) - origin_x), to_units(float(size.group(2)) - origin_y))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        name, block = plain(match.group(1)), match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no DIRECTION")
        shapes = []
        layer = None
        for statement in block.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words or words[0] in ("DIRECTION", "USE", "SHAPE", "CLASS"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 5:
                    raise Unreadable(f"{path}: pin {name}: RECT without a layer")
                x1, y1, x2, y2 = (float(value) for value in words[-4:])
                shapes.append((layer, to_units(min(x1, x2)), to_units(min(y1, y2)),
                               to_units(max(x1, x2)), to_units(max(y1, y2))))
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                              "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "MUSTJOIN", "TAPERRULE", "NETEXPR"):
                continue
            else:
                raise Unreadable(f"{path}: pin {name}: cannot read '{' '.join(words)[:60]}'")
        pins[name] = (direction.group(1).lower(), use.group(1).lower() if use else "signal", sorted(shapes))
    if not pins:
        raise Unreadable(f"{path}: MACRO {top} has no pins")
    foreign_point = (round(float(foreign.group(1)) * units), round(float(foreign.group(2)) * units))
    return pins, outline, (to_units(origin_x), to_units(origin_y)), foreign_point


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
    try:
        voltage = float(library.attributes["nom_voltage"])
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: no nom_voltage")

    pins = {}
    supplies = set()
    arcs = {}
    timed = set()
    for group in cell.groups:
        if group.kind == "pg_pin":
            supplies.add(group.args[0])
        elif group.kind == "pin":
            for name in group.args:
                pins[plain(name)] = group.attributes.get("direction")
                arcs[plain(name)] = edge_delays(group)
                if any(timing.kind == "timing" for timing in group.groups):
                    timed.add(plain(name))
        elif group.kind == "bus":
            bus = group.args[0]
            members = [member for member in group.groups if member.kind == "pin"]
            for member in members:
                for name in member.args:
                    pins[plain(name)] = member.attributes.get("direction", group.attributes.get("direction"))
                    arcs[plain(name)] = edge_delays(member)
                    if any(timing.kind == "timing" for timing in member.groups):
                        timed.add(plain(name))
            if not members:
                kind = types.get(group.attributes.get("bus_type"))
                if kind is None:
                    raise Unreadable(f"{path}: bus {bus} has no pins and no known bus_type")
                for name in bit_names(bus, int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])):
                    pins[name] = group.attributes.get("direction")
    missing = sorted(name for name, direction in pins.items() if not direction)
    if missing:
        raise Unreadable(f"{path}: pins without a direction: {', '.join(missing[:5])}")
    return pins, supplies, arcs, voltage, timed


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
    """Ports of the top module: {name: (direction, msb, lsb)}"""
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
    if not listed:
        raise Unreadable(f"{path}: module {top} has no ports")
    return {name: declarations[name] for name in listed}


# SDC

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_driving_cell", "set_drive", "set_input_transition", "set_load", "set_case_analysis",
    "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units",
    "group_path", "set_ideal_network", "set_operating_conditions", "set_wire_load_model",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


def read_sdc(path):
    """Port names of an SDC and its command count; any other command makes it unreadable"""
    text = read_text(path)
    text = re.sub(r"\\\n", " ", text)
    ports = []
    commands = {}
    designs = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            raise Unreadable(f"{path}: line {number}: '{command}' is not a constraint command")
        for query in re.findall(r"\[\s*([^\s\]]+)", re.sub(r"\{[^}]*\}", "{}", line)):
            if query not in SDC_QUERIES:
                raise Unreadable(f"{path}: line {number}: '[{query}' is not an object query")
        commands[command] = commands.get(command, 0) + 1
        if command == "current_design":
            designs.extend(line.split()[1:])
        for braced, bare in re.findall(r"\[\s*get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))", line):
            ports.extend(braced.split() if braced else [bare])
        if "get_ports" in line and not re.search(r"\[\s*get_ports\s+(?:\{[^}]*\}|[^\]\s]+)\s*\]", line):
            raise Unreadable(f"{path}: line {number}: cannot read its get_ports")
    if not commands.get("create_clock"):
        raise Unreadable(f"{path}: no create_clock")
    return ports, commands, designs


def matches(pattern, names):
    """Whether an SDC name, with * and ? as its only wildcards, names at least one of names"""
    if "*" not in pattern and "?" not in pattern:
        return pattern in names
    expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
    return any(expression.fullmatch(name) for name in names)


# Comparison

def compare(label, reference, other, misses, what="direction"):
    """Print and count the names that differ between two {name: value} maps"""
    only_reference = sorted(set(reference) - set(other))
    only_other = sorted(set(other) - set(reference))
    differ = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for name in only_reference:
        misses.append(f"{label}: {name} is missing")
    for name in only_other:
        misses.append(f"{label}: {name} is not a DEF port")
    for name in differ:
        misses.append(f"{label}: {name} has {what} {other[name]}, the DEF has {reference[name]}")
    status = "ok" if not (only_reference or only_other or differ) else "MISS"
    print(f"views: {label}: {len(other)} ports, {len(only_reference)} missing, "
          f"{len(only_other)} not in the DEF, {len(differ)} of another {what}: {status}")


def describe(shapes, units):
    return ", ".join(f"{layer} ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f})"
                     for layer, x1, y1, x2, y2 in shapes[:2]) + (" ..." if len(shapes) > 2 else "")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views' ports against the routed DEF.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the database")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--gds", help="layout whose one top cell must be --top")
    parser.add_argument("--edge", action="append", default=[], metavar="PATTERN=EDGE",
                        help="signal pins matching PATTERN must reach the outline on EDGE (west, east, south, north) alone")
    args = parser.parse_args()

    try:
        print(f"views: reading {args.def_file}")
        ports, die, units = read_def(args.def_file)
        print(f"views: reading {args.lef}")
        lef, outline, origin, foreign = read_lef(args.lef, args.top, units)
        print(f"views: reading {args.netlist}")
        netlist = read_netlist(args.netlist, args.top)
        libraries = {}
        for item in args.liberty:
            corner, _, path = item.partition("=")
            if not path:
                raise Unreadable(f"--liberty {item}: give CORNER=FILE")
            print(f"views: reading {path}")
            libraries[corner] = read_liberty(path, args.top)
        constraints = {}
        for path in args.sdc:
            print(f"views: reading {path}")
            constraints[path] = read_sdc(path)
        gds_tops = None
        if args.gds:
            print(f"views: reading {args.gds}")
            gds_tops = gds_top_cells(args.gds)
    except Unreadable as error:
        print(f"views: cannot read {error}")
        print("views: FAIL")
        return 2

    misses = []
    if gds_tops is not None:
        if gds_tops != [args.top]:
            misses.append(f"GDS: top cells {', '.join(gds_tops) or 'none'}, not {args.top} alone")
        print(f"views: GDS top cells {', '.join(gds_tops) or 'none'}: {'ok' if gds_tops == [args.top] else 'MISS'}")
    supplies = {name for name, (direction, use, shapes) in ports.items() if use in ("power", "ground")}
    signals = {name: direction for name, (direction, use, shapes) in ports.items() if name not in supplies}
    print(f"views: DEF: {len(ports)} ports, {len(signals)} signals and supplies {', '.join(sorted(supplies))}")

    # Hold the abstract to the DEF: direction, use, and every shape on its layer and place
    print(f"views: LEF outline ({', '.join(f'{value / units:.3f}' for value in outline)}), "
          f"DEF die ({', '.join(f'{value / units:.3f}' for value in die)}) um")
    if outline != die:
        misses.append("LEF: the outline is not the die")
    if die[:2] != (0, 0):
        misses.append(f"DEF: the die's lower left corner is at ({die[0] / units:.3f}, {die[1] / units:.3f}) um, not at the origin")

    # Check that the layout's origin lands where the abstract's shapes have it
    # A placed instance puts the die's corner on its placement point, and the
    # layout's own origin at FOREIGN from there, which must be the DEF origin.
    if foreign != (-origin[0], -origin[1]):
        misses.append(f"LEF: FOREIGN at ({foreign[0] / units:.3f}, {foreign[1] / units:.3f}) um, "
                      f"but ORIGIN puts the DEF origin at ({-origin[0] / units:.3f}, {-origin[1] / units:.3f})")
    print(f"views: LEF ORIGIN ({origin[0] / units:.3f}, {origin[1] / units:.3f}), "
          f"FOREIGN ({foreign[0] / units:.3f}, {foreign[1] / units:.3f}) um")

    # Check that every signal pin reaches the outline
    inside = []
    for name in sorted(lef):
        if name in supplies:
            continue
        shapes = lef[name][2]
        if not any(x1 == outline[0] or y1 == outline[1] or x2 == outline[2] or y2 == outline[3]
                   for layer, x1, y1, x2, y2 in shapes):
            inside.append(name)
            misses.append(f"LEF: {name} does not reach the outline ({describe(shapes, units)})")
    print(f"views: LEF edge pins: {sum(1 for name in lef if name not in supplies)} signal pins, "
          f"{len(inside)} inside the outline: {'ok' if not inside else 'MISS'}")
    # Check that each signal pin reaches its own edge of the outline and no other
    if args.edge:
        rules = [item.partition("=")[::2] for item in args.edge]
        edges_seen = {}
        wrong = []
        for name in sorted(lef):
            if name in supplies:
                continue
            wanted = [edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)]
            if len(wanted) != 1:
                misses.append(f"LEF: {name} matches {len(wanted)} of the --edge patterns, not one")
                continue
            reached = set()
            for layer, x1, y1, x2, y2 in lef[name][2]:
                if x1 == outline[0]:
                    reached.add("west")
                if x2 == outline[2]:
                    reached.add("east")
                if y1 == outline[1]:
                    reached.add("south")
                if y2 == outline[3]:
                    reached.add("north")
            if reached != {wanted[0]}:
                wrong.append(name)
                misses.append(f"LEF: {name} reaches the {', '.join(sorted(reached)) or 'no'} edge, not the {wanted[0]} edge")
            edges_seen[wanted[0]] = edges_seen.get(wanted[0], 0) + 1
        counts = ", ".join(f"{count} {edge}" for edge, count in sorted(edges_seen.items()))
        print(f"views: LEF pin edges: {counts}; {len(wrong)} on another edge: {'ok' if not wrong else 'MISS'}")

    compare("LEF directions", {name: ports[name][0] for name in ports},
            {name: lef[name][0] for name in lef}, misses)
    compare("LEF uses", {name: ports[name][1] for name in ports},
            {name: lef[name][1] for name in lef}, misses, "use")
    moved = [name for name in sorted(set(ports) & set(lef)) if ports[name][2] != lef[name][2]]
    for name in moved:
        misses.append(f"LEF: {name} shapes {describe(lef[name][2], units)}, the DEF has {describe(ports[name][2], units)}")
    shape_count = sum(len(ports[name][2]) for name in ports)
    print(f"views: LEF shapes: {shape_count} DEF shapes, {len(moved)} ports with another layer or place: "
          f"{'ok' if not moved else 'MISS'}")

    # Hold the netlist to the DEF: each port's direction, width and bits
    buses = {}
    for name, direction in signals.items():
        base, bit = base_name(name)
        buses.setdefault(base, [direction, set()])
        if buses[base][0] != direction:
            misses.append(f"DEF: bits of {base} differ in direction")
        buses[base][1].add(bit)
    netlist_buses = {}
    for name, (direction, msb, lsb) in netlist.items():
        bits = {None} if msb is None else set(range(min(msb, lsb), max(msb, lsb) + 1))
        netlist_buses[name] = direction
        if name in buses and buses[name][1] != bits:
            misses.append(f"netlist: {name} is {len(bits)} bits wide, the DEF has {len(buses[name][1])}")
    compare("netlist", {name: value[0] for name, value in buses.items()}, netlist_buses, misses)
    widths = sum(1 for name in buses if name in netlist and
                 ({None} if netlist[name][1] is None else
                  set(range(min(netlist[name][1:]), max(netlist[name][1:]) + 1))) == buses[name][1])
    print(f"views: netlist: {widths} of {len(buses)} ports of the DEF's width and bits")

    # Hold each Liberty view to the DEF
    for corner, (pins, pg_pins, arcs, voltage, timed) in libraries.items():
        compare(f"Liberty {corner}", signals, pins, misses)
        if pg_pins != supplies:
            misses.append(f"Liberty {corner}: supply pins {', '.join(sorted(pg_pins)) or 'none'}, "
                          f"the DEF has {', '.join(sorted(supplies))}")
        print(f"views: Liberty {corner}: nominal {voltage:.2f} V, supply pins {', '.join(sorted(pg_pins)) or 'none'}")

    # Check that each scan shift model has a check at every scan input and a
    # clock-to-output at every scan output; the functional models have neither
    # (a CORNER of shift_ss, shift_tt or shift_ff names a shift model)
    for corner, (pins, pg_pins, arcs, voltage, timed) in libraries.items():
        if not corner.startswith("shift_"):
            continue
        scan_in = sorted(name for name in signals if base_name(name)[0] == "scan_in")
        scan_out = sorted(name for name in signals if base_name(name)[0] == "scan_out")
        if not scan_in or not scan_out:
            misses.append(f"Liberty {corner}: the DEF has no scan_in or scan_out port to check")
        untimed = [name for name in scan_in if name not in timed]
        unlaunched = [name for name in scan_out if arcs.get(name) is None]
        for name in untimed:
            misses.append(f"Liberty {corner}: {name} has no timing group")
        for name in unlaunched:
            misses.append(f"Liberty {corner}: {name} has no clock-to-output arc")
        print(f"views: Liberty {corner}: {len(scan_in) - len(untimed)} of {len(scan_in)} scan inputs timed, "
              f"{len(scan_out) - len(unlaunched)} of {len(scan_out)} scan outputs with a clock-to-output: "
              f"{'ok' if scan_in and scan_out and not untimed and not unlaunched else 'MISS'}")

    # Check that each corner has its own clock-to-output, slowest at SS, in each mode
    # With several corners in one session the fast view took the slow arcs, which hides hold at the top.
    for prefix in ("", "shift_"):
        order = [prefix + corner for corner in ("ss", "tt", "ff") if prefix + corner in libraries]
        for slower, faster in zip(order, order[1:]):
            slow_arcs = libraries[slower][2]
            fast_arcs = libraries[faster][2]
            outputs = sorted(name for name in slow_arcs if slow_arcs[name] is not None and fast_arcs.get(name) is not None)
            behind = [name for name in outputs if fast_arcs[name] >= slow_arcs[name]]
            for name in behind:
                misses.append(f"Liberty {faster}: {name} clock-to-output {fast_arcs[name]:.1f} is not below "
                              f"{slower} {slow_arcs[name]:.1f}")
            if not outputs:
                misses.append(f"Liberty: no output has a clock-to-output arc at both {slower} and {faster}")
                continue
            ratio = max(fast_arcs[name] / slow_arcs[name] for name in outputs)
            print(f"views: clock-to-output at {len(outputs)} outputs, {faster} over {slower} at most {ratio:.2f}: "
                  f"{'ok' if not behind else 'MISS'}")
            if libraries[faster][3] <= libraries[slower][3]:
                misses.append(f"Liberty {faster}: nominal voltage {libraries[faster][3]} is not above {slower}'s")

    # Check that the constraints name only ports of the DEF
    for path, (names, commands, designs) in constraints.items():
        if any(design != args.top for design in designs):
            misses.append(f"SDC {path}: current_design {' '.join(designs)}, not {args.top}")
        unknown = sorted({name for name in names if not matches(plain(name), ports)})
        for name in unknown:
            misses.append(f"SDC {path}: port {name} is not a DEF port")
        print(f"views: SDC {path}: {sum(commands.values())} commands, {len(set(names))} port names, "
              f"{len(unknown)} unknown: {'ok' if not unknown else 'MISS'}")

    for miss in misses[:50]:
        print(f"views: MISS {miss}")
    if len(misses) > 50:
        print(f"views: ... and {len(misses) - 50} more")
    print(f"views: {len(misses)} misses")
    print("views: PASS" if not misses else "views: FAIL")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

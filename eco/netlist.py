"""Gate-level Verilog reading for the ECO scripts"""

import gzip
import re

STATEMENT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)


def plain(name):
    """Drop the escape of an escaped identifier"""
    return name[1:] if name.startswith("\\") else name


def nets_of(expression):
    """Nets of a pin connection, which may be a concatenation"""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [part.strip() for part in text.split(";")]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # bit name -> direction
        self.cells = {}      # instance -> (cell type, {pin: net as written})

    def add_declaration(self, kind, high, low, names):
        if kind == "wire":
            return
        for name in names:
            name = plain(name.strip())
            if high is None:
                self.ports[name] = kind
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f"{name}[{bit}]"] = kind


def read_netlist(path):
    """Read every module of a flat netlist, with its port bits and instances"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in statements(text):
        if not statement:
            continue
        header = re.match(r"^module\s+(\\\S+|[\w$]+)", statement)
        if header:
            module = Module(plain(header.group(1)))
            modules[module.name] = module
            continue
        if statement.startswith("endmodule"):
            # The text after endmodule up to the next ';' may start a module
            rest = statement[len("endmodule"):].strip()
            module = None
            header = re.match(r"^module\s+(\\\S+|[\w$]+)", rest)
            if header:
                module = Module(plain(header.group(1)))
                modules[module.name] = module
            continue
        if module is None:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            module.add_declaration(kind, high, low, re.split(r"\s*,\s*", names.strip()))
            continue
        if statement.startswith("assign"):
            continue
        instance = STATEMENT.match(statement)
        if instance:
            cell, name, body = instance.groups()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            module.cells[plain(name)] = (cell, pins)
    return modules


def read_pin_directions(liberty_paths, cell_types):
    """Pin directions of the given cells, from their Liberty files"""
    directions = {}
    wanted = set(cell_types)
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = match.group(1)
            if cell not in wanted or cell in directions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*([^{}]*?direction\s*:\s*(\w+))", body, re.S):
                pins[pin.group(1)] = pin.group(3)
            directions[cell] = pins
    return directions


# Clock tracing

CLOCK_BUFFER = re.compile(r"^(BUF|CKBUF|INV|CKINV)")


class ClockError(Exception):
    pass


def is_inferred_gate(instance):
    """True for a clock gate that synthesis inferred, not one of the RTL"""
    return not instance.endswith("u_cell")


def drivers_of(module, directions):
    """Driving instance and pin of every net that a cell output drives"""
    drivers = {}
    for instance, (cell, pins) in module.cells.items():
        for pin, expression in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for net in nets_of(expression):
                    drivers[net] = (instance, pin)
    return drivers


def clock_path(module, drivers, instance):
    """Top-level clock port of a flop and the clock gates ahead of it, nearest first"""
    net = module.cells[instance][1].get("CLK")
    if not net:
        raise ClockError(f"{instance} has no connected CLK pin")
    gates = []
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in drivers:
            if module.ports.get(plain(net)) == "input":
                return plain(net), gates
            raise ClockError(f"clock net {net} of {instance} has no driver")
        driver, pin = drivers[net]
        cell, pins = module.cells[driver]
        if cell.startswith("ICG") and pin == "GCLK":
            gates.append(driver)
            net = pins.get("CLK")
        elif CLOCK_BUFFER.match(cell):
            net = pins.get("A")
        else:
            raise ClockError(f"clock net {net} of {instance} is driven by {driver} ({cell}), "
                             f"which is neither a buffer nor a clock gate")
    raise ClockError(f"clock net {net} of {instance} is in a loop")


def clock_fault(module, drivers, instance, port_bit, unit):
    """Why the clock of a flop cannot serve a clock port of the added logic, or None"""
    # A clock behind an inferred gate runs only while that gate's enable is high.
    # A port named after a top-level clock needs a flop behind no gate at all,
    # and any other clock port a flop directly behind an RTL gate of its unit.
    try:
        root, gates = clock_path(module, drivers, instance)
    except ClockError as error:
        return str(error)
    inferred = [gate for gate in gates if is_inferred_gate(gate)]
    if inferred:
        return f"{instance} is clocked behind the inferred clock gate {inferred[0]}"
    name = port_bit.split("[")[0]
    if module.ports.get(name) == "input":
        if root != name:
            return f"{instance} is clocked from {root}, not {name}"
        if gates:
            return f"{instance} is clocked behind the clock gate {gates[0]}, not free-running"
        return None
    if not gates:
        return f"{instance} is clocked straight from {root}, not behind a clock gate of {unit}"
    if not gates[0].startswith(unit + "."):
        return f"{instance} is clocked behind the clock gate {gates[0]}, which is not in {unit}"
    return None


def clocked_units(logic):
    """Hierarchy of the flops that each clock port of the added logic drives"""
    units = {}
    for instance, (cell, pins) in logic.cells.items():
        net = pins.get("CLK")
        if net in logic.ports:
            register = instance.split("$", 1)[0]
            units.setdefault(net, set()).add(register.rsplit(".", 1)[0])
    return units

#!/usr/bin/env python3
"""Join the error weights logic to a frozen netlist"""

import argparse
import re
import sys

from netlist import is_inferred_gate, plain, read_netlist

# Prefix of the added cells and nets. The added flops keep their names, which
# are those of the patched RTL, so that a check can pair them by name.
PREFIX = "eco_"
INSTANCE = re.compile(r"(^\s*\S+\s+(\\\S+|[\w$]+)\s*\()([^;]*;)", re.M)


def escape(name):
    """Write a name as a Verilog identifier"""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def as_written(net):
    """Write a net as read from a netlist, closing an escaped name"""
    return net + " " if net.startswith("\\") else net


def insert(text, declarations, statements):
    """Add wires after the header of the top module and statements at its end"""
    top = re.search(r"^module\s+nautical_cc\b.*?^endmodule", text, flags=re.S | re.M)
    end = top.end() - len("endmodule")
    text = text[:end] + "\n".join(statements) + "\n" + text[end:]
    header_end = text.index(";", top.start()) + 1
    return text[:header_end] + "\n".join(declarations) + text[header_end:]


def without_inferred_gates(text, module):
    """The netlist with each inferred clock gate replaced by a hold mux on its flops"""
    gates = {pins["GCLK"]: (pins["CLK"], pins["ENA"]) for name, (cell, pins) in module.cells.items()
             if cell.startswith("ICG") and is_inferred_gate(name)}

    # Clock each flop behind them from the gate's own clock and hold it through D.
    # The gate's test pin is left out, so the copy is equal only with scan_en at 0.
    moved = {}
    holds = []
    for instance, (cell, pins) in module.cells.items():
        clock = pins.get("CLK")
        if clock not in gates:
            continue
        if "D" not in pins or "QN" not in pins:
            raise SystemExit(f"join: {instance} ({cell}) behind an inferred clock gate has no D and QN")
        enables = []
        while clock in gates:
            clock, enable = gates[clock]
            enables.append(as_written(enable))
        net = f"{PREFIX}hold_{len(holds)}"
        holds.append(f"  assign {net} = ({' & '.join(enables)}) ? {as_written(pins['D'])} : "
                     f"~{as_written(pins['QN'])};")
        moved[instance] = (as_written(clock), net)
    removed = {name for name, (cell, pins) in module.cells.items() if pins.get("GCLK") in gates}

    def edit(match):
        instance = plain(match.group(2))
        if instance in removed:
            return ""
        if instance not in moved:
            return match.group(0)
        clock, net = moved[instance]
        body = re.sub(r"\.CLK\s*\(\s*[^()]*?\s*\)", f".CLK({clock})", match.group(3), count=1)
        body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({net})", body, count=1)
        return match.group(1) + body

    text = INSTANCE.sub(edit, text)
    declarations = [""] + [f"  wire {PREFIX}hold_{index};" for index in range(len(holds))]
    print(f"join: {len(removed)} inferred clock gates replaced by hold muxes on {len(holds)} flops")
    return insert(text, declarations, ["", "  // Hold muxes in place of the inferred clock gates"] + holds)


def read_connections(path):
    connections = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                connections.append(fields)
    return connections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("connections")
    parser.add_argument("logic", help="synthesized netlist of the added logic")
    parser.add_argument("frozen", help="frozen netlist to join it to")
    parser.add_argument("output")
    parser.add_argument("--ungated", help="also write a copy without inferred clock gates")
    arguments = parser.parse_args()

    logic = next(iter(read_netlist(arguments.logic).values()))
    print(f"join: reading {arguments.frozen}")
    with open(arguments.frozen) as handle:
        text = handle.read()
    frozen = read_netlist(arguments.frozen)["nautical_cc"]

    # Resolve each port bit of the logic to a net of the frozen netlist
    port_nets = {}
    taken_pins = {}
    for fields in read_connections(arguments.connections):
        port_bit = fields[0]
        if fields[1] == "port":
            port_nets[port_bit] = fields[2]
        elif fields[1] == "clock":
            port_nets[port_bit] = as_written(frozen.cells[fields[2]][1]["CLK"])
        else:
            instance, pin = fields[1].rsplit("/", 1)
            if logic.ports[port_bit] == "input":
                port_nets[port_bit] = as_written(frozen.cells[instance][1][pin])
            else:
                net = PREFIX + re.sub(r"\W", "_", port_bit)
                port_nets[port_bit] = net
                taken_pins.setdefault(instance, {})[pin] = net
    unjoined = [bit for bit in logic.ports if bit not in port_nets]
    if unjoined:
        print(f"join: port bits without a connection: {' '.join(unjoined)}")
        return 1

    # Take the frozen input pins over from their old nets
    def take_over(match):
        instance = plain(match.group(2))
        pins = taken_pins.pop(instance, None)
        if pins is None:
            return match.group(0)
        body = match.group(3)
        for pin, net in pins.items():
            body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, f".{pin}({net})", body)
            if count != 1:
                raise SystemExit(f"join: {instance} has no single pin {pin}")
        return match.group(1) + body

    text = INSTANCE.sub(take_over, text)
    if taken_pins:
        print(f"join: instances not found: {' '.join(taken_pins)}")
        return 1

    # Write the added cells flat into the top module
    def net_of(net):
        if net in port_nets:
            return port_nets[net]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
            return net
        return escape(PREFIX + plain(net))

    wires = sorted({port_nets[bit] for bit in logic.ports if logic.ports[bit] == "output"})
    internal = set()
    for cell, pins in logic.cells.values():
        for net in pins.values():
            if net not in port_nets and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                internal.add(PREFIX + plain(net))
    declarations = [""] + [f"  wire {escape(wire)};" for wire in wires + sorted(internal)]
    added = ["", "  // Added logic of the error weights change"]
    for instance, (cell, pins) in logic.cells.items():
        name = instance if "$_" in instance else PREFIX + instance
        if name in frozen.cells:
            print(f"join: instance {name} is already in the frozen netlist")
            return 1
        connections = ", ".join(f".{pin}({net_of(net)})" for pin, net in pins.items())
        added.append(f"  {cell} {escape(name)} ({connections});")

    # Declare the added nets after the module header, ahead of their first use
    text = insert(text, declarations, added)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"join: {len(logic.cells)} cells added, {len(wires)} frozen input pins taken over, "
          f"wrote {arguments.output}")

    # Write the copy for the first of the two proofs
    if arguments.ungated:
        joined = read_netlist(arguments.output)["nautical_cc"]
        with open(arguments.ungated, "w") as handle:
            handle.write(without_inferred_gates(text, joined))
        print(f"join: wrote {arguments.ungated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

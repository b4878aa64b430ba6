#!/usr/bin/env python3
"""Check the connection list of the error weights logic"""

import argparse
import re
import sys

from netlist import clock_fault, clocked_units, drivers_of, nets_of, read_netlist, read_pin_directions

LIBRARIES = "build/synth/libraries.txt"

# Registers, clock gates and macros stay even without a load
KEPT_CELLS = ("DFF", "SDF", "ICG", "fakeregfile")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("connections")
    parser.add_argument("logic", help="synthesized netlist of the added logic")
    parser.add_argument("frozen", help="routed or placed frozen netlist")
    parser.add_argument("--libraries", default=LIBRARIES, help="file with one Liberty path a line")
    arguments = parser.parse_args()

    errors = []

    def fail(line_number, message):
        errors.append(f"{arguments.connections}:{line_number}: {message}")

    # Read both netlists
    print(f"check: reading {arguments.logic}")
    logic = next(iter(read_netlist(arguments.logic).values()))
    print(f"check: reading {arguments.frozen}")
    frozen_modules = read_netlist(arguments.frozen)
    frozen = frozen_modules.get("nautical_cc") or next(iter(frozen_modules.values()))
    print(f"check: {len(logic.ports)} port bits in {logic.name}, "
          f"{len(frozen.cells)} instances in {frozen.name}")

    # Clock ports are the ports of the logic that reach a flop clock pin
    units = clocked_units(logic)
    clock_ports = set(units)

    with open(arguments.libraries) as handle:
        libraries = [line.strip() for line in handle if line.strip()]
    cell_types = {cell for cell, _ in frozen.cells.values()}
    directions = read_pin_directions(libraries, cell_types)
    drivers = drivers_of(frozen, directions)

    # Check each line
    seen_bits = {}
    driven_pins = {}
    clock_lines = 0
    with open(arguments.connections) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            port_bit = fields[0]
            if port_bit not in logic.ports:
                fail(line_number, f"{port_bit} is no port bit of {logic.name}")
                continue
            if port_bit in seen_bits:
                fail(line_number, f"{port_bit} is joined again, first on line {seen_bits[port_bit]}")
                continue
            seen_bits[port_bit] = line_number
            direction = logic.ports[port_bit]

            if len(fields) == 3 and fields[1] == "port":
                if direction != "input":
                    fail(line_number, f"output {port_bit} cannot join a top-level port")
                elif frozen.ports.get(fields[2]) != "input":
                    fail(line_number, f"{fields[2]} is no input port of {frozen.name}")
                continue

            if len(fields) == 3 and fields[1] == "clock":
                instance = fields[2]
                if port_bit not in clock_ports:
                    fail(line_number, f"{port_bit} clocks no flop of {logic.name}")
                elif instance not in frozen.cells:
                    fail(line_number, f"no instance {instance}")
                elif len(units[port_bit]) != 1:
                    fail(line_number, f"{port_bit} clocks flops of {len(units[port_bit])} units, not one")
                else:
                    fault = clock_fault(frozen, drivers, instance, port_bit, min(units[port_bit]))
                    if fault:
                        fail(line_number, f"{port_bit}: {fault}")
                    else:
                        clock_lines += 1
                continue

            if len(fields) != 2 or "/" not in fields[1]:
                fail(line_number, f"cannot read '{text}'")
                continue
            if port_bit in clock_ports:
                fail(line_number, f"clock port {port_bit} must join a clock net")
                continue
            instance, pin = fields[1].rsplit("/", 1)
            if instance not in frozen.cells:
                fail(line_number, f"no instance {instance}")
                continue
            cell, pins = frozen.cells[instance]
            pin_direction = directions.get(cell, {}).get(pin)
            if pin_direction is None:
                fail(line_number, f"{cell} ({instance}) has no pin {pin}")
                continue
            if direction == "input":
                if pin_direction != "output":
                    fail(line_number, f"input {port_bit} joins {pin}, an {pin_direction} of {instance}")
                elif not pins.get(pin):
                    fail(line_number, f"{instance}/{pin} has no net")
            else:
                if pin_direction != "input":
                    fail(line_number, f"output {port_bit} drives {pin}, an {pin_direction} of {instance}")
                elif fields[1] in driven_pins:
                    fail(line_number, f"{fields[1]} is driven again, first on line {driven_pins[fields[1]]}")
                else:
                    driven_pins[fields[1]] = line_number

    for port_bit in logic.ports:
        if port_bit not in seen_bits:
            errors.append(f"{arguments.connections}: port bit {port_bit} is not joined")

    # Count the frozen cells whose outputs lose their last load
    loads = {}
    for instance, (cell, pins) in frozen.cells.items():
        for pin, expression in pins.items():
            if directions.get(cell, {}).get(pin) != "output" and f"{instance}/{pin}" not in driven_pins:
                for net in nets_of(expression):
                    loads[net] = loads.get(net, 0) + 1
    for port_bit, direction in frozen.ports.items():
        if direction == "output":
            loads[port_bit] = loads.get(port_bit, 0) + 1
    unloaded = set()
    changed = True
    while changed:
        changed = False
        for instance, (cell, pins) in frozen.cells.items():
            if instance in unloaded or cell.startswith(KEPT_CELLS):
                continue
            outputs = [net for pin, expression in pins.items()
                       if directions.get(cell, {}).get(pin) == "output" for net in nets_of(expression)]
            if outputs and all(loads.get(net, 0) == 0 for net in outputs):
                unloaded.add(instance)
                changed = True
                for pin, expression in pins.items():
                    if directions.get(cell, {}).get(pin) != "output":
                        for net in nets_of(expression):
                            loads[net] -= 1
    print(f"check: {len(unloaded)} frozen cells are left without a load")

    for error in errors:
        print(f"check: {error}")
    if errors:
        print(f"check: FAILED with {len(errors)} errors")
        return 1
    print(f"check: passed, {len(seen_bits)} port bits, {len(driven_pins)} frozen input pins taken over, "
          f"{clock_lines} clocks free of inferred gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())

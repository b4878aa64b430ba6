#!/usr/bin/env python3
"""Connection list of the error weights logic"""

import argparse
import re
import sys

from netlist import clock_fault, clocked_units, drivers_of, is_inferred_gate, read_netlist, read_pin_directions

COMBINE = 25

# Frozen instance names come from the register record of frozen synthesis
REGISTER_RECORD = "build/synth/registers.tsv"
FROZEN_NETLIST = "build/synth/nautical_cc.v"
LIBRARIES = "build/synth/libraries.txt"
GATE_DETAIL = "behind the clock gate "


def read_register_record(path):
    instances = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[1] == "kept":
                instances[fields[0]] = (fields[2], fields[3], fields[4], fields[5])
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logic", help="synthesized netlist of the added logic")
    parser.add_argument("--registers", default=REGISTER_RECORD)
    parser.add_argument("--frozen", default=FROZEN_NETLIST, help="frozen synthesized netlist")
    parser.add_argument("--libraries", default=LIBRARIES, help="file with one Liberty path a line")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.logic)
    module = next(iter(modules.values()))
    registers = read_register_record(arguments.registers)
    missing = []
    refused = []

    # Trace clocks in the frozen netlist
    frozen_modules = read_netlist(arguments.frozen)
    frozen = frozen_modules.get("nautical_cc") or next(iter(frozen_modules.values()))
    with open(arguments.libraries) as handle:
        libraries = [line.strip() for line in handle if line.strip()]
    directions = read_pin_directions(libraries, {cell for cell, _ in frozen.cells.values()})
    drivers = drivers_of(frozen, directions)
    units = clocked_units(module)

    # Every input joins a QN net, so its polarity is the inverse of the register
    def output_of(register):
        if register not in registers:
            missing.append(register)
            return f"{register}?/QN"
        instance, pin, polarity, _ = registers[register]
        if pin != "QN" or polarity != "inverted":
            missing.append(f"{register} (output {pin}, {polarity})")
        return f"{instance}/{pin}"

    def data_of(register):
        if register not in registers:
            missing.append(register)
            return f"{register}?/D"
        return f"{registers[register][0]}/D"

    # A top-level clock is taken from a register of its unit behind no gate, any
    # other clock from a register directly behind the unit's own RTL gate
    def clock_register(port_bit):
        if len(units.get(port_bit, ())) != 1:
            refused.append(f"{port_bit} clocks flops of {len(units.get(port_bit, ()))} units, not one")
            return None
        unit = next(iter(units[port_bit]))
        if frozen.ports.get(port_bit) == "input":
            wanted = "-"
        else:
            gates = {detail[len(GATE_DETAIL):] for _, _, _, detail in registers.values()
                     if detail.startswith(GATE_DETAIL + unit + ".")}
            gates = sorted(gate for gate in gates if not is_inferred_gate(gate))
            if len(gates) != 1:
                refused.append(f"{unit} has {len(gates)} RTL clock gates, not one")
                return None
            wanted = GATE_DETAIL + gates[0]
        candidates = [source for source, (_, _, _, detail) in registers.items()
                      if source.startswith(unit + ".") and detail == wanted]
        if not candidates:
            refused.append(f"no register of {unit} is recorded as {wanted}")
            return None

        # Take the first whose clock also passes the trace in the netlist
        for source in candidates:
            if not clock_fault(frozen, drivers, registers[source][0], port_bit, unit):
                return source
        return candidates[0]

    def clock_of(register, port_bit):
        if register is None:
            return "clock ?"
        if register not in registers:
            missing.append(register)
            return f"clock {register}?"
        instance = registers[register][0]
        fault = clock_fault(frozen, drivers, instance, port_bit, min(units.get(port_bit, {""})))
        if fault:
            refused.append(f"{port_bit} cannot take the clock of {register}: {fault}")
        return f"clock {instance}"

    # Map a port name and bit to its frozen end
    def lane_of(bit, width):
        return bit // width, bit % width

    def target(name, bit):
        if name in ("clk", "cfg_clk", "lane_clk"):
            port_bit = f"{name}[{bit}]" if name == "lane_clk" else name
            return clock_of(clock_register(port_bit), port_bit)
        if name == "rst":
            return output_of("u_rst_sync.stage2")
        if name == "cfg_rst":
            return output_of("u_cfg_rst_sync.stage2")
        if name == "req_level_n":
            return output_of("u_cfg_port.req_level")
        if name == "req_sync_n":
            return output_of("u_req_sync.stage2")
        if name == "req_seen_n":
            return output_of("u_regs.req_seen")
        if name == "req_write_n":
            return output_of("u_cfg_port.req_write")
        if name in ("req_addr_n", "req_wdata_n"):
            return output_of(f"u_cfg_port.{name[:-2]}[{bit}]")
        if name == "cfg_wdata":
            return f"port cfg_wdata[{bit}]"
        if name in ("control_n", "cluster_thr_n", "part_t1_n", "accepted_count_n",
                    "sent_count_n", "rdata_hold_n"):
            return output_of(f"u_regs.{name[:-2]}[{bit}]")
        if name == "rdata_hold_next":
            return data_of(f"u_regs.rdata_hold[{bit}]")
        if name == "age_n":
            lane, index = lane_of(bit, 5)
            return output_of(f"g_lane[{lane}].u_lane.age[{COMBINE - 1 + index}]")
        if name == "final_sum_n":
            lane, index = lane_of(bit, 88)
            return output_of(f"g_lane[{lane}].u_lane.final_sum[{index}]")
        if name in ("total_n", "err_n"):
            lane, index = lane_of(bit, 24)
            return output_of(f"g_lane[{lane}].u_lane.{name[:-2]}[{index}]")
        if name in ("total_next", "err_next"):
            lane, index = lane_of(bit, 24)
            return data_of(f"g_lane[{lane}].u_lane.{name[:-5]}[{index}]")
        if name == "err_valid_n":
            return output_of("g_lane[0].u_lane.err_valid")
        if name == "lane_en_n":
            return output_of(f"g_lane[0].u_lane.out_ctx[{bit}]")
        if name == "sel_lane_n":
            return output_of(f"u_select.sel_lane[{bit}]")
        if name == "sel_lane_next":
            return data_of(f"u_select.sel_lane[{bit}]")
        return None

    lines = [
        "# Connections of the error weights logic to the frozen netlist",
        f"# Written by eco/connections.py from the ports of {module.name} and the",
        "# register record of the frozen synthesis. Inputs named *_n join a QN net.",
        "# Every clock is traced in the frozen netlist and lies behind no inferred gate.",
    ]
    unknown = []
    for port_bit in module.ports:
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port_bit)
        name, bit = match.group(1), int(match.group(2) or 0)
        end = target(name, bit)
        if end is None:
            unknown.append(port_bit)
            continue
        lines.append(f"{port_bit:<22} {end}")

    if unknown or missing or refused:
        for port_bit in unknown:
            print(f"connections: no frozen end for port bit {port_bit}", file=sys.stderr)
        for register in missing:
            print(f"connections: register {register} is not kept, or not on QN, in the frozen netlist",
                  file=sys.stderr)
        for reason in refused:
            print(f"connections: {reason}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

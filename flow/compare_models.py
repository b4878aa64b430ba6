#!/usr/bin/env python3
"""Timing models against their block"""

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 1.0
KINDS = ("setup", "hold", "co_max", "co_min")
SMALLEST_IS_WORST = {"co_min"}


class Failure(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no file {path}")
    return path.read_text().splitlines()


# Write the top of the model session
def write_top(netlist, out, cell):
    ports = []
    declarations = []
    lines = read_lines(netlist)
    start = next((index for index, line in enumerate(lines) if re.match(rf"module\s+{re.escape(cell)}\s*\(", line)), None)
    if start is None:
        raise Failure(f"{netlist} has no module {cell}")
    header_done = False
    for line in lines[start + 1:]:
        text = line.strip()
        if not header_done:
            if text.endswith(");"):
                header_done = True
            continue
        match = re.fullmatch(r"(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", text)
        if match:
            declarations.append(text)
            ports.append(match.group(3))
            continue
        if text == "" and not declarations:
            continue
        break
    if not ports:
        raise Failure(f"no port declarations after the header of {cell} in {netlist}")
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    with open(out, "w") as handle:
        handle.write(f"module nautical_cc_top ({', '.join(ports)});\n")
        for declaration in declarations:
            handle.write(f"  {declaration}\n")
        handle.write(f"  {cell} u_block (\n{connections});\n")
        handle.write("endmodule\n")
    print(f"compare-models: {out} has {len(ports)} ports")


# Read the port groups of the constraints
def sdc_pattern(text):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text) + r"\Z")


def read_groups(sdc):
    groups = {}
    for line in read_lines(sdc):
        line = line.strip()
        match = re.match(r"set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]", line)
        if match:
            groups[match.group(1)] = match.group(2).strip("{}").split()
            continue
        match = re.match(r"set_(input|output)_delay\s.*\[get_ports\s+(\{[^}]*\}|[^\]\s$]+)\]\s*$", line)
        if match:
            names = match.group(2).strip("{}").split()
            if len(names) == 1 and names[0] not in groups:
                groups[names[0]] = names
    if not groups:
        raise Failure(f"no port groups in {sdc}")
    return {name: [sdc_pattern(text) for text in texts] for name, texts in groups.items()}


# Read the figures of one session
# The second line names the constraints that the session read, which must be the
# constraint set's own file.
def read_figures(path, side, corner, constraints):
    lines = read_lines(path)
    if not lines or not re.fullmatch(rf"session {side} {corner} \S+", lines[0]):
        raise Failure(f"{path} does not begin with the {side} session at {corner}")
    if len(lines) < 2 or not lines[1].startswith("constraints ") \
            or Path(lines[1].split(" ", 1)[1]).resolve() != Path(constraints).resolve():
        raise Failure(f"{path} does not name {constraints} as the constraints of its session")
    ports = {}
    figures = {}
    count = None
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split()
        if count is not None:
            raise Failure(f"{path}:{number}: line after the end: {line}")
        if len(fields) == 3 and fields[0] == "port" and fields[2] in ("input", "output"):
            ports[fields[1]] = fields[2]
        elif len(fields) == 8 and fields[0] == "figure" and fields[2] in KINDS + ("through",) \
                and fields[3] in ("rise", "fall"):
            try:
                value, slack = float(fields[5]), float(fields[6])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
            if fields[1] not in ports:
                raise Failure(f"{path}:{number}: figure of an undeclared port: {line}")
            figures[(fields[1], fields[2], fields[4], fields[3])] = (value, slack, fields[7])
        elif len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
            count = int(fields[1])
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    if count is None:
        raise Failure(f"{path} has no end line, so the session did not finish")
    if count != len(figures):
        raise Failure(f"{path} counts {count} figures and holds {len(figures)}")
    return ports, figures


# Read the listed differences: GROUP:KIND:REFERENCE:BOUND, or a port pattern for GROUP
def read_listed(entries):
    listed = {}
    for entry in entries:
        fields = entry.split(":")
        if len(fields) != 4:
            raise Failure(f"listed difference '{entry}' is not GROUP:KIND:REFERENCE:BOUND_PS")
        try:
            listed[tuple(fields[:3])] = float(fields[3])
        except ValueError:
            raise Failure(f"listed difference '{entry}' has no bound in ps")
    return listed


def worst(values, kind):
    return min(values) if kind in SMALLEST_IS_WORST else max(values)


def compare(args):
    groups = read_groups(args.sdc)
    block_ports, block = read_figures(args.block, "block", args.corner, args.constraints)
    model_ports, model = read_figures(args.model, "model", args.corner, args.constraints)
    listed = read_listed(args.listed)
    problems = []
    missing = {}

    if block_ports != model_ports:
        only = sorted(set(block_ports.items()) ^ set(model_ports.items()))
        problems.append(f"the sessions have different ports, first {only[0]}")

    # Assign every port to its group
    member = {}
    for name, patterns in groups.items():
        ports = [port for port in block_ports if any(pattern.match(port) for pattern in patterns)]
        if not ports:
            problems.append(f"port group {name} has no ports")
        for port in ports:
            member.setdefault(port, name)

    # Compare port by port
    rows = {}
    used = set()
    for key in sorted(set(block) | set(model)):
        port, kind, reference, edge = key
        group = member.get(port, "other")
        row = rows.setdefault((group, kind, reference),
                              {"block": [], "model": [], "difference": 0.0, "port": "", "ports": set(), "beyond": set()})
        if key not in block or key not in model:
            side = "block" if key in block else "model"
            missing.setdefault((group, kind, reference, side), []).append(port)
            continue
        block_value, model_value = block[key][0], model[key][0]
        row["ports"].add(port)
        row["block"].append(block_value)
        row["model"].append(model_value)
        difference = model_value - block_value
        if not row["port"] or abs(difference) > abs(row["difference"]):
            row["difference"], row["port"] = difference, port
        if abs(difference) > TOLERANCE_PS:
            row["beyond"].add(port)
            bound = next((limit for (name, *rest), limit in listed.items()
                          if rest == [kind, reference] and (name == group or sdc_pattern(name).match(port))), None)
            if bound is None or abs(difference) > bound:
                problems.append(f"{port} {kind} {edge} {reference}: model {model_value:.1f} ps, block {block_value:.1f} ps, "
                                f"difference {difference:+.1f} ps ({block[key][2]})")
            else:
                used.update(key for key in listed if key[1:] == (kind, reference)
                            and (key[0] == group or sdc_pattern(key[0]).match(port)))

    for key in sorted(set(listed) - used):
        print(f"compare-models: listed difference {':'.join(key)} was not needed at {args.database} {args.corner} {args.set}")

    # Write the table of worst figures
    lines = []
    for (group, kind, reference), row in sorted(rows.items()):
        if not row["block"]:
            continue
        lines.append(f"{args.database} {args.corner} {args.set} {group} {kind} {reference} {len(row['ports'])} "
                     f"{worst(row['block'], kind):.1f} {worst(row['model'], kind):.1f} "
                     f"{row['difference']:+.1f} {row['port'] or '-'} {len(row['beyond'])}")
    with open(args.table, "w") as handle:
        handle.write("# database corner set group figure reference ports block_ps model_ps largest_difference_ps at_port beyond_1ps\n")
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"compare-models: {line}")

    # Take out the figures of ports that the models leave out on purpose, each
    # pattern of which must still match a figure
    unmodelled = 0
    for pattern in args.unmodelled:
        matched = 0
        for key in list(missing):
            if key[3] != "block":
                continue
            kept = [port for port in missing[key] if not sdc_pattern(pattern).match(port)]
            matched += len(missing[key]) - len(kept)
            if kept:
                missing[key] = kept
            else:
                del missing[key]
        if not matched:
            problems.append(f"no figure of the block alone matches the unmodelled ports {pattern}")
        unmodelled += matched
        print(f"compare-models: listed: {matched} block figures at {pattern}, which the models leave out")

    # Figures that one side lacks, one line for each group, figure, reference and side,
    # after the differences, so that they do not push a difference out of the list
    shown = problems[:40]
    for problem in shown:
        print(f"compare-models: FAIL {problem}")
    if len(problems) > len(shown):
        print(f"compare-models: FAIL and {len(problems) - len(shown)} more")
    absent = 0
    for (group, kind, reference, side), ports in sorted(missing.items()):
        names = sorted(set(ports), key=lambda port: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)])
        print(f"compare-models: FAIL {group} {kind} {reference}: only the {side} has {len(ports)} figures, "
              f"at {len(names)} ports: {' '.join(names[:12])}{' ...' if len(names) > 12 else ''}")
        absent += len(ports)
    failures = len(problems) + absent
    print(f"compare-models: {args.database} {args.corner} {args.set}, {len(block)} block and {len(model)} model figures, "
          f"{failures} failures ({absent} figures on one side only), table in {args.table}")
    return 1 if failures else 0


# Write the worst figures of one constraint set as a reStructuredText table
CORNER_ORDER = ["ss", "tt", "ff"]
FIGURE_NAMES = {"setup": "setup", "hold": "hold", "co_max": "clock to output, max", "co_min": "clock to output, min",
                "through": "input to output"}


def write_rst(args):
    order = list(read_groups(args.sdc))
    rows = {}
    columns = []
    for path in args.tables:
        for number, line in enumerate(read_lines(path), start=1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 12:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
            database, corner, constraint_set, group, kind, reference = fields[:6]
            if constraint_set != args.set:
                continue
            if (database, corner) not in columns:
                columns.append((database, corner))
            rows.setdefault((group, kind, reference), {})[(database, corner)] = (fields[7], fields[8])
    if not rows:
        raise Failure(f"no figures of the {args.set} set in {' '.join(args.tables)}")
    databases = [database for database, _ in columns]
    columns.sort(key=lambda column: (databases.index(column[0]), CORNER_ORDER.index(column[1])))

    def rank(key):
        group, kind, reference = key
        return (order.index(group) if group in order else len(order), list(FIGURE_NAMES).index(kind), reference)

    out = [".. list-table::", "   :header-rows: 1", "", "   * - ports", "     - figure"]
    out += [f"     - {'ECO' if database == 'eco' else database} {corner.upper()} (ps)" for database, corner in columns]
    for key in sorted(rows, key=rank):
        group, kind, reference = key
        label = FIGURE_NAMES[kind]
        if reference.startswith("max_delay/"):
            label += f", ``{reference.split('/')[1]}`` flops"
        out += [f"   * - ``{group}``", f"     - {label}"]
        for column in columns:
            block, model = rows[key].get(column, ("-", "-"))
            out.append(f"     - {block} / {model}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"compare-models: {len(rows)} rows of the {args.set} set in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top", help="write the top netlist of the model session")
    top.add_argument("--netlist", required=True)
    top.add_argument("--out", required=True)
    top.add_argument("--cell", default="nautical_cc", help="module name of the block in the netlist and the model")
    table = commands.add_parser("compare", help="compare the figures of both sessions")
    table.add_argument("--sdc", required=True, help="SDC of the mode, whose port groups the table follows")
    table.add_argument("--constraints", required=True, help="SDC that both sessions read")
    table.add_argument("--unmodelled", nargs="*", default=[],
                       help="port patterns whose block figures the models leave out")
    table.add_argument("--block", required=True)
    table.add_argument("--model", required=True)
    table.add_argument("--database", required=True)
    table.add_argument("--corner", required=True)
    table.add_argument("--set", required=True)
    table.add_argument("--table", required=True)
    table.add_argument("--listed", nargs="*", default=[])
    rst = commands.add_parser("rst", help="write the worst figures of one set as a table")
    rst.add_argument("--sdc", required=True)
    rst.add_argument("--set", required=True)
    rst.add_argument("--out", required=True)
    rst.add_argument("tables", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "top":
            write_top(args.netlist, args.out, args.cell)
            return 0
        if args.command == "rst":
            return write_rst(args)
        return compare(args)
    except Failure as failure:
        print(f"compare-models: FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Splice the wiring that the metal route made into the edited layout."""

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="the edited DEF, cut back from the pins that left its nets")
    parser.add_argument("routed", help="the DEF of the metal route")
    parser.add_argument("nets", help="the edit's list of route and extend lines")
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
        print(f"metal_splice: {added} routing elements spliced into {arguments.out}")
    except (OSError, ValueError) as error:
        print(f"metal_splice: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write a copy of a Liberty timing model with timing groups of one pin removed.

It makes the faulty model on which the model comparison must fail: a shift
model with one arc at one scan input taken out.
usage: drop_model_arc.py LIBERTY PIN TIMING_TYPE OUT  (TIMING_TYPE 'all' removes every timing group of PIN)
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, pin, timing_type, out = sys.argv[1:]
    lines = open(source).read().split("\n")
    start = next((index for index, line in enumerate(lines)
                  if re.fullmatch(rf'\s*pin\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', line)), None)
    if start is None:
        sys.exit(f"drop_model_arc: no pin {pin} in {source}")

    # Walk the pin's group, and mark each of its timing groups of the type
    kept = lines[:start + 1]
    depth = 1
    removed = 0
    index = start + 1
    while depth and index < len(lines):
        line = lines[index]
        if depth == 1 and re.fullmatch(r"\s*timing\(\)\s*\{", line):
            group = [line]
            inner = 1
            index += 1
            while inner and index < len(lines):
                group.append(lines[index])
                inner += lines[index].count("{") - lines[index].count("}")
                index += 1
            kind = next((re.search(r"timing_type\s*:\s*(\w+)", text).group(1) for text in group
                         if re.search(r"timing_type\s*:", text)), None)
            if timing_type == "all" or kind == timing_type:
                removed += 1
            else:
                kept.extend(group)
            continue
        depth += line.count("{") - line.count("}")
        kept.append(line)
        index += 1
    if depth:
        sys.exit(f"drop_model_arc: the group of pin {pin} does not close in {source}")
    if not removed:
        sys.exit(f"drop_model_arc: pin {pin} has no timing group of type {timing_type} in {source}")
    with open(out, "w") as handle:
        handle.write("\n".join(kept + lines[index:]))
    print(f"drop_model_arc: {out}: {removed} timing groups of type {timing_type} removed from pin {pin}")


if __name__ == "__main__":
    main()

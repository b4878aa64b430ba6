#!/usr/bin/env python3
"""Copy of a placed DEF without one spare group, to see the floorplan check fail."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_spare_group.py PLACED.def GROUP OUT.def")
        return 2
    source, group, target = sys.argv[1:]
    prefix = f"spare_g{int(group):03d}_"
    with open(source) as handle:
        text = handle.read()

    # Drop the group's components and its tie net, and their pins from every net
    removed = 0
    def drop_components(match):
        nonlocal removed
        kept = []
        for statement in re.split(r"(?<=;)\n", match.group(2)):
            if statement.strip().startswith(f"- {prefix}"):
                removed += 1
            else:
                kept.append(statement)
        return f"COMPONENTS {int(match.group(1)) - removed} ;\n" + "\n".join(kept)
    text = re.sub(r"^COMPONENTS (\d+) ;\n(.*?)(?=^END COMPONENTS)", drop_components, text, count=1, flags=re.M | re.S)
    text = re.sub(rf"^    - {prefix}tie_lo .*?;\n", "", text, flags=re.M | re.S)
    text = re.sub(rf" \( {prefix}\w+ \w+ \)", "", text)
    if removed == 0:
        print(f"no component of group {group} in {source}")
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    print(f"drop_spare_group: removed {removed} cells of group {group}, wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

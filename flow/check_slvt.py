#!/usr/bin/env python3
"""SLVT share check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    args = parser.parse_args()

    # Count the standard cells by threshold flavor, leaving out taps, fill and macros
    counts = {}
    in_components = False
    try:
        with open(args.def_file) as f:
            for line in f:
                if line.startswith("COMPONENTS"):
                    in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line) if in_components else None
                if not match:
                    continue
                master = match.group(1)
                flavor = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
                if not flavor or re.match(r"(TAPCELL|FILLER|DECAP)", master):
                    continue
                counts[flavor.group(1)] = counts.get(flavor.group(1), 0) + 1
    except OSError as error:
        print(f"slvt: cannot read {args.def_file}: {error}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"slvt: no standard cells found in {args.def_file}")
        return 2

    share = 100.0 * counts.get("SL", 0) / total
    for flavor in sorted(counts):
        print(f"slvt: {flavor:4s} {counts[flavor]:7d} cells")
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"slvt: {verdict} SLVT share {share:.1f}% of {total} cells, limit {args.limit:.1f}%")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())

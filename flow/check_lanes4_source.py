#!/usr/bin/env python3
"""Four-lane derivative source check"""

import argparse
import filecmp
import os
import subprocess
import sys
import tempfile

LANE_LINE_FROZEN = "  parameter int LANES = 3\n"
LANE_LINE_DERIVED = "  parameter int LANES = 4\n"


def patched_copy(source, patch, work):
    """Copy a source folder into work and apply one patch to it."""
    target = os.path.join(work, os.path.basename(source))
    subprocess.run(["cp", "-r", source, target], check=True)
    with open(patch) as stream:
        subprocess.run(["patch", "-s", "-p1", "-d", target], stdin=stream, check=True)
    return target


def files_below(root):
    found = set()
    for folder, _, names in os.walk(root):
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def compare(expected_root, copy_root, allowed, errors):
    """Compare two folders file by file; allowed maps a file to its one changed line."""
    expected = files_below(expected_root)
    copied = files_below(copy_root)
    for name in sorted(expected - copied):
        errors.append(f"{copy_root}/{name} is missing")
    for name in sorted(copied - expected):
        errors.append(f"{copy_root}/{name} is not in the sources")
    checked = 0
    for name in sorted(expected & copied):
        left = os.path.join(expected_root, name)
        right = os.path.join(copy_root, name)
        checked += 1
        if name not in allowed:
            if not filecmp.cmp(left, right, shallow=False):
                errors.append(f"{right} differs from its source with the patch")
            continue
        frozen_line, derived_line = allowed[name]
        with open(left) as stream:
            want = stream.readlines()
        with open(right) as stream:
            have = stream.readlines()
        if want.count(frozen_line) != 1:
            errors.append(f"{name}: the patched source has {want.count(frozen_line)} lines {frozen_line.strip()!r}")
            continue
        want[want.index(frozen_line)] = derived_line
        if want != have:
            changed = [i + 1 for i, (a, b) in enumerate(zip(want, have)) if a != b]
            if len(want) != len(have):
                changed.append(f"length {len(have)} against {len(want)}")
            errors.append(f"{right} differs beyond the lane count at {changed[:5]}")
    return checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="frozen RTL folder")
    parser.add_argument("--rtl-patch", required=True)
    parser.add_argument("--tb", required=True, help="frozen testbench folder")
    parser.add_argument("--tb-patch", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the derivative's rtl and tb")
    args = parser.parse_args()

    errors = []
    with tempfile.TemporaryDirectory() as work:
        print(f"lanes4 source: {args.rtl} with {args.rtl_patch} and LANES = 4 against {args.copy}/rtl")
        expected_rtl = patched_copy(args.rtl, args.rtl_patch, work)
        rtl_files = compare(expected_rtl, os.path.join(args.copy, "rtl"),
                            {"nautical_cc.sv": (LANE_LINE_FROZEN, LANE_LINE_DERIVED)}, errors)
        print(f"lanes4 source: {args.tb} with {args.tb_patch} against {args.copy}/tb")
        expected_tb = patched_copy(args.tb, args.tb_patch, work)
        tb_files = compare(expected_tb, os.path.join(args.copy, "tb"), {}, errors)

    for error in errors:
        print(f"lanes4 source: {error}")
    print(f"lanes4 source: {rtl_files} RTL and {tb_files} testbench files compared, {len(errors)} differences")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

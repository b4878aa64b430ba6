#!/usr/bin/env python3
"""Tall outline source check"""

import argparse
import os
import sys
import tempfile

from check_lanes4_source import compare, patched_copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="frozen RTL folder")
    parser.add_argument("--rtl-patch", required=True)
    parser.add_argument("--tb", required=True, help="frozen testbench folder")
    parser.add_argument("--tb-patch", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the tall outline's rtl and tb")
    args = parser.parse_args()

    errors = []
    with tempfile.TemporaryDirectory() as work:
        print(f"tall source: {args.rtl} with {args.rtl_patch} against {args.copy}/rtl")
        expected_rtl = patched_copy(args.rtl, args.rtl_patch, work)
        rtl_files = compare(expected_rtl, os.path.join(args.copy, "rtl"), {}, errors)
        print(f"tall source: {args.tb} with {args.tb_patch} against {args.copy}/tb")
        expected_tb = patched_copy(args.tb, args.tb_patch, work)
        tb_files = compare(expected_tb, os.path.join(args.copy, "tb"), {}, errors)

    for error in errors:
        print(f"tall source: {error}")
    print(f"tall source: {rtl_files} RTL and {tb_files} testbench files compared, {len(errors)} differences")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""1,200 MHz grade source check"""

import argparse
import os
import subprocess
import sys
import tempfile

from check_lanes4_source import compare, patched_copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="frozen RTL folder")
    parser.add_argument("--rtl-patch", required=True)
    parser.add_argument("--timing-patch", required=True, help="the grade's timing patch, applied after the weights")
    parser.add_argument("--tb", required=True, help="frozen testbench folder")
    parser.add_argument("--tb-patch", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the grade's rtl and tb")
    args = parser.parse_args()

    errors = []
    with tempfile.TemporaryDirectory() as work:
        print(f"grade 1200 source: {args.rtl} with {args.rtl_patch} and {args.timing_patch} against {args.copy}/rtl")
        expected_rtl = patched_copy(args.rtl, args.rtl_patch, work)
        if os.path.getsize(args.timing_patch):
            with open(args.timing_patch) as stream:
                subprocess.run(["patch", "-s", "-p1", "-d", expected_rtl], stdin=stream, check=True)
        else:
            print(f"grade 1200 source: {args.timing_patch} is empty")
        rtl_files = compare(expected_rtl, os.path.join(args.copy, "rtl"), {}, errors)
        print(f"grade 1200 source: {args.tb} with {args.tb_patch} against {args.copy}/tb")
        expected_tb = patched_copy(args.tb, args.tb_patch, work)
        tb_files = compare(expected_tb, os.path.join(args.copy, "tb"), {}, errors)

    for error in errors:
        print(f"grade 1200 source: {error}")
    print(f"grade 1200 source: {rtl_files} RTL and {tb_files} testbench files compared, {len(errors)} differences")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

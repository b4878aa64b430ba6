#!/usr/bin/env python3
"""GDS top cell rename"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 5:
        print("usage: rename_gds_cell.py IN.gds OLD_NAME NEW_NAME OUT.gds")
        return 2
    source, old_name, new_name, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)

    # Rename the one top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old_name]:
        print(f"rename: {source} has top cells {tops}, not {old_name} alone")
        return 1
    if layout.cell(new_name) is not None:
        print(f"rename: {source} already has a cell {new_name}")
        return 1
    layout.cell(old_name).name = new_name

    # Write GDS whatever the file name says, since make writes to a part file first
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)
    print(f"rename: {source} top cell {old_name} written as {new_name} to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

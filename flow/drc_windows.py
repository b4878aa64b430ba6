# DRC windows drawn by sign-off runs

import glob
import math
import os
import re
import sys

import klayout.db as db

# Read the die from the DEF that the draws checked
if len(sys.argv) < 3:
    sys.exit("usage: drc_windows.py DEF FOLDER..")
with open(sys.argv[1]) as handle:
    text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    sys.exit(f"drc_windows: no UNITS or DIEAREA in {sys.argv[1]}")
die_x, die_y, die_ux, die_uy = (int(value) / int(units.group(1)) for value in die.groups())
die_width, die_height = die_ux - die_x, die_uy - die_y

# Split the die into windows of about 10 um, as the deck does
columns, rows = math.ceil(die_width / 10), math.ceil(die_height / 10)
print(f"drc_windows: die {die_width:.3f} x {die_height:.3f} um, {columns} x {rows} windows")

seen = {}
for folder in sys.argv[2:]:
    # Take a committed list of a draw's windows as it stands
    if folder.endswith(".txt"):
        with open(folder) as handle:
            windows = {tuple(int(value) for value in line.split()) for line in handle
                       if line.strip() and not line.startswith("#")}
        if not windows:
            sys.exit(f"drc_windows: {folder} lists no window")
        for window in windows:
            seen.setdefault(window, []).append(os.path.basename(folder))
        print(f"drc_windows: {folder}: {len(windows)} windows, committed list")
        continue
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    listed = os.path.join(folder, "drc", "windows.txt")

    # Take a counted draw from its list once its window files are gone
    if not paths and os.path.exists(listed):
        with open(listed) as handle:
            windows = {tuple(int(value) for value in line.split()) for line in handle if line.strip()}
        if not windows:
            sys.exit(f"drc_windows: {listed} lists no window")
        for window in windows:
            seen.setdefault(window, []).append(os.path.basename(folder.rstrip("/")))
        print(f"drc_windows: {folder}: {len(windows)} windows, from its list")
        continue
    if not paths:
        sys.exit(f"drc_windows: no window in {folder}")
    windows = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            boxes[(info.layer, info.datatype)] = top.dbbox_per_layer(index)
        # Read the window from the vertical M3 and horizontal M4 wires, which
        # it cuts across its width and height
        # A window over a register file can hold no M3, so M5 and then M4
        # stand in for it, and M2 and then M6 for a missing M4.
        across = [layer for layer in ((30, 0), (50, 0), (40, 0)) if layer in boxes and not boxes[layer].empty()]
        down = [layer for layer in ((40, 0), (20, 0), (60, 0)) if layer in boxes and not boxes[layer].empty()]
        if not across or not down:
            sys.exit(f"drc_windows: no M2 to M6 wires to place {path}")
        x = boxes[across[0]].center().x
        y = boxes[down[0]].center().y
        windows.add((min(columns - 1, int((x - die_x) / (die_width / columns))),
                     min(rows - 1, int((y - die_y) / (die_height / rows)))))
    if len(windows) != len(paths):
        sys.exit(f"drc_windows: {len(paths)} windows in {folder} fall on {len(windows)} places")
    for window in windows:
        seen.setdefault(window, []).append(os.path.basename(folder.rstrip("/")))
    with open(listed, "w") as handle:
        handle.write("".join(f"{column} {row}\n" for column, row in sorted(windows)))
    print(f"drc_windows: {folder}: {len(paths)} windows, listed in {listed}")
print(f"drc_windows: {len(seen)} of {columns * rows} windows checked at least once")

# Name the windows that no draw has checked, by column and row from the die's
# lower left corner, a row of the die to a line
unchecked = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in seen]
for row in sorted({row for _, row in unchecked}):
    print(f"drc_windows: unchecked in row {row}: columns {' '.join(str(column) for column, other in unchecked if other == row)}")
print(f"drc_windows: {len(unchecked)} windows unchecked")

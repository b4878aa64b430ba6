# DRC windows drawn by sign-off runs

import glob
import os
import sys

import klayout.db as db

# The die is checked in windows of about 10 um: 24 columns and 17 rows
die_width, die_height = 238.468, 160.600
columns, rows = 24, 17

seen = {}
for folder in sys.argv[1:]:
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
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
        windows.add((min(columns - 1, int(x / (die_width / columns))), min(rows - 1, int(y / (die_height / rows)))))
    if len(windows) != len(paths):
        sys.exit(f"drc_windows: {len(paths)} windows in {folder} fall on {len(windows)} places")
    for window in windows:
        seen.setdefault(window, []).append(os.path.basename(folder.rstrip("/")))
    print(f"drc_windows: {folder}: {len(paths)} windows")
print(f"drc_windows: {len(seen)} of {columns * rows} windows checked at least once")

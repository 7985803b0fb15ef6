#!/usr/bin/env python3
"""Windows that a sign-off DRC run judged, from the window layouts in its drc/ folder."""
import glob
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
DIE_UM = (412.56, 295.92)
COLUMNS, ROWS = (int(-(-size // WINDOW_UM)) for size in DIE_UM)

def windows(folder):
    found = set()
    for path in glob.glob(os.path.join(folder, "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        # The M8 straps (80/0) run east to west and the M9 straps (90/0) north to south, and
        # each window file keeps them cut to its box in the other direction.
        top = layout.top_cell()
        spans = {}
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if (info.layer, info.datatype) in ((80, 0), (90, 0)):
                spans[info.layer] = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        if set(spans) != {80, 90}:
            raise SystemExit(f"{path}: no M8 and M9 straps to place the window by")
        box = db.DBox(spans[90].left, spans[80].bottom, spans[90].right, spans[80].top)
        # The die is cut into columns and rows of equal size, each at most 10 um.
        column = int(box.center().x // (DIE_UM[0] / COLUMNS))
        row = int(box.center().y // (DIE_UM[1] / ROWS))
        found.add((column, row))
    if not found:
        raise SystemExit(f"{folder}: no window layouts")
    return found

runs = {folder: windows(folder) for folder in sys.argv[1:]}
union = set()
for folder, judged in runs.items():
    print(f"{folder}: {len(judged)} windows, columns {min(c for c, _ in judged)} to {max(c for c, _ in judged)}, "
          f"rows {min(r for _, r in judged)} to {max(r for _, r in judged)}, {len(judged - union)} not judged before")
    union |= judged
print(f"all: {len(union)} distinct windows of the die's {COLUMNS * ROWS}")

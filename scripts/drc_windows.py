#!/usr/bin/env python3
"""Windows that the kit's DRC deck read in each sign-off run folder, found from
the clipped GDS that the run leaves for each window: a window's place is the
middle of its widest clipped layer, and two places within 3 um are one
window (windows lie about 10 um apart). Prints one line a run and the
count of distinct windows over all runs.

usage: drc_windows.py RUN_FOLDER...
"""
import glob
import sys

import klayout.db as db

if len(sys.argv) < 2:
    sys.exit(__doc__)

seen = []


def find(place, places):
    for other in places:
        if abs(other[0] - place[0]) < 3 and abs(other[1] - place[1]) < 3:
            return other
    return None

for run in sys.argv[1:]:
    clips = sorted(glob.glob(f"{run}/drc/window*.gds"))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {run}/drc")
    keys = []
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        widest = None
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            # layers whose shapes run past the window (straps, rails) are skipped
            if box.empty() or box.width() > 15 or box.height() > 15:
                continue
            if widest is None or box.area() > widest.area():
                widest = box
        if widest is None:
            sys.exit(f"drc_windows: no clipped layer in {clip}")
        place = (widest.center().x, widest.center().y)
        if find(place, keys) is None:
            keys.append(place)
    if len(keys) != len(clips):
        sys.exit(f"drc_windows: {run}: {len(clips)} clips but {len(keys)} places")
    for place in keys:
        if find(place, seen) is None:
            seen.append(place)
    print(f"{run}: {len(clips)} windows")
print(f"distinct windows over {len(sys.argv) - 1} runs: {len(seen)}")

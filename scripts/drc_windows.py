#!/usr/bin/env python3
"""DRC window coverage over sign-off runs of the drc check.

usage: drc_windows.py [--drawn] [--list] [--complete] RUN_FOLDER...

Each run folder is the --out of `signoff run ... --only drc`. The die is cut
into ceil(width / 10 um) by ceil(height / 10 um) equal windows, and the deck
reads the clip that the run leaves for each window it draws. A window counts
as read when the deck finished on its clip. With --drawn, runs that were
stopped after their clips were written count too, as drawn windows, which is
how a list of seeds is tried out ahead of the full runs. --list maps the
windows and names those not read, and --complete fails unless every window of
each level was read.
"""
import glob
import json
import math
import os
import re
import sys
from collections import Counter

import klayout.db as db

# The clip holds every shape that touches its window grown by about 0.6 um,
# and whole cells, so shapes of the neighbours reach a few um into it. Only
# small shapes well inside a window vote for it.
SMALL_UM = 1.0
INSET_UM = 1.7
BOUNDARY_LAYER = (235, 0)


def fail(message):
    sys.exit(f"drc_windows: FAIL {message}")


def read_clip(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def die_box(layout, top, path):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            box = top.dbbox_per_layer(index)
            if not box.empty():
                return box
    fail(f"{path} has no die boundary on layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")


def locate(layout, top, grid, path):
    left, bottom, columns, rows, width, height = grid
    votes = Counter()
    for index in layout.layer_indexes():
        if (layout.get_info(index).layer, layout.get_info(index).datatype) == BOUNDARY_LAYER:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > SMALL_UM or box.height() > SMALL_UM:
                continue
            x = box.center().x - left
            y = box.center().y - bottom
            column = int(x // width)
            row = int(y // height)
            if not (0 <= column < columns and 0 <= row < rows):
                continue
            inside_x = min(x - column * width, (column + 1) * width - x)
            inside_y = min(y - row * height, (row + 1) * height - y)
            if inside_x >= INSET_UM and inside_y >= INSET_UM:
                votes[(column, row)] += 1
    if not votes:
        fail(f"{path}: no shape lies inside a window, so the clip can't be placed")
    ranked = votes.most_common(2)
    if len(ranked) > 1 and ranked[0][1] < 4 * ranked[1][1]:
        fail(f"{path}: the clip lies between windows {ranked[0][0]} and {ranked[1][0]} "
             f"({ranked[0][1]} and {ranked[1][1]} shapes)")
    return ranked[0][0]


def deck_finished(clip):
    log = re.sub(r"\.gds$", ".log", clip)
    if not os.path.isfile(log):
        return False
    with open(log, errors="replace") as handle:
        return "DECK FINISHED" in handle.read()


def run_report(run):
    """The drc check's status, markers and the GDS it read, from the run's report."""
    path = f"{run}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["drc"]
        gds = {name: digest for name, digest in report["inputs"].items() if name.endswith(".gds")}
        markers = check["figures"]["drc_violations"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} can't be read for the drc check: {error!r}")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the drc check did not run to a verdict ({check.get('status')})")
    if not gds:
        fail(f"{path} names no GDS file")
    return check["status"], markers, gds


def level_gds(run, gds, level):
    """The digest of the level's own GDS among those that a run read (a top also reads its partitions')."""
    if gds is None:
        return None
    own = [digest for name, digest in gds.items() if name == f"build/{level}/6_final.gds"]
    if len(gds) == 1:
        return next(iter(gds.values()))
    if len(own) != 1:
        fail(f"{run}/report.json names {len(gds)} GDS files and none is build/{level}/6_final.gds")
    return own[0]


def main(arguments):
    drawn_only = "--drawn" in arguments
    listing = "--list" in arguments
    complete = "--complete" in arguments
    runs = [argument for argument in arguments if not argument.startswith("--")]
    if not runs:
        sys.exit(__doc__)

    levels = {}
    for run in runs:
        clips = sorted(glob.glob(f"{run}/drc/window*.gds"),
                       key=lambda name: int(re.findall(r"window(\d+)\.gds$", name)[0]))
        if not clips:
            fail(f"no window clips in {run}/drc")
        status, markers, inputs = ("drawn", None, None) if drawn_only else run_report(run)
        places = []
        for clip in clips:
            if not drawn_only and not deck_finished(clip):
                fail(f"{clip}: the deck did not finish on this clip")
            layout, top = read_clip(clip)
            die = die_box(layout, top, clip)
            name = top.name
            digest = level_gds(run, inputs, name)
            columns = math.ceil(round(die.width() / 10.0, 6))
            rows = math.ceil(round(die.height() / 10.0, 6))
            grid = (die.left, die.bottom, columns, rows, die.width() / columns, die.height() / rows)
            level = levels.setdefault(name, {"grid": grid, "die": die, "read": {}, "runs": [], "gds": digest})
            if level["grid"] != grid:
                fail(f"{clip}: die {die} differs from the other runs of {name}")
            if level["gds"] != digest:
                fail(f"{run} read another GDS of {name} than the runs before it ({digest[:12]}, not {level['gds'][:12]})")
            place = locate(layout, top, grid, clip)
            if place in places:
                fail(f"{clip}: window {place} is drawn twice in one run")
            places.append(place)
            level["read"].setdefault(place, []).append(os.path.basename(os.path.normpath(run)))
        level["runs"].append(run)
        if drawn_only:
            print(f"{run}: {name}, {len(clips)} windows drawn")
        else:
            print(f"{run}: {name}, {len(clips)} windows read, drc {status}, {markers} markers, GDS {digest[:12]}")

    verb = "drawn" if drawn_only else "read"
    failed = []
    for name, level in levels.items():
        left, bottom, columns, rows, width, height = level["grid"]
        total = columns * rows
        unread = [(column, row) for row in range(rows) for column in range(columns)
                  if (column, row) not in level["read"]]
        print(f"{name}: die {level['die'].width():.3f} x {level['die'].height():.3f} um, "
              f"{columns} x {rows} = {total} windows of {width:.3f} x {height:.3f} um")
        print(f"{name}: {len(level['read'])} of {total} windows {verb} over {len(level['runs'])} runs, "
              f"{len(unread)} not {verb}")
        if listing:
            for row in range(rows - 1, -1, -1):
                marks = "".join("#" if (column, row) in level["read"] else "." for column in range(columns))
                missing = " ".join(str(column) for column in range(columns) if (column, row) not in level["read"])
                print(f"{row:3d} {marks}  {missing}")
            print(f"{name}: map of windows, row by row from the top: # {verb}, . not {verb}, "
                  f"then the columns not {verb}; window (C,R) spans "
                  f"x {left:.3f} + C x {width:.3f} and y {bottom:.3f} + R x {height:.3f} um")
        if complete and unread:
            failed.append(name)
    if failed:
        fail(f"not every window was {verb}: {', '.join(failed)}")

if __name__ == "__main__":
    main(sys.argv[1:])

#!/usr/bin/env python3
"""DRC windows of the top by kind, and how many of each the draws read.

usage: drc_window_kinds.py TOP_DEF SLICE_DEF RUN_FOLDER...

The windows are those of drc_windows.py (the die cut into about 10 um
squares). A window holds top cells when the origin of a standard cell of the
top, other than taps, fill and decaps, lies in it. Otherwise it is over a
memory when it lies wholly inside a slice's memory, over a slice when its
centre lies in a slice, and else in the margin or a channel. Run folders
count as read as drc_windows.py counts them.
"""
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = ["top cells", "over a memory", "over a slice", "margin or channel"]


def fail(message):
    sys.exit(f"drc_window_kinds: FAIL {message}")


def read_def(path):
    """Die box, database units and components (name, master, x, y, orient)."""
    units = die = None
    components = []
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    if units is None or die is None or not components:
        fail(f"{path}: no units, die area or placed components")
    return units, die, components


def lef_size(master):
    paths = glob.glob(f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lef/{master}.lef")
    for path in paths:
        with open(path) as handle:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            if match:
                return float(match.group(1)), float(match.group(2))
    fail(f"no LEF with the size of {master}")


def window_kinds(top_def, slice_def):
    """(columns, rows) and the kind of each window, by (column, row)."""
    units, die, top = read_def(top_def)
    slice_units, slice_die, inside = read_def(slice_def)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, rows = math.ceil(round(width / 10.0, 6)), math.ceil(round(height / 10.0, 6))
    step_x, step_y = width / columns, height / rows
    slice_w, slice_h = (slice_die[2] - slice_die[0]) / slice_units, (slice_die[3] - slice_die[1]) / slice_units

    slices, memories, cells = [], [], set()
    local = [(master, x / slice_units, y / slice_units) for _, master, x, y, _ in inside
             if master.startswith("fake")]
    if not local:
        fail(f"{slice_def}: no memories")
    for name, master, x, y, orient in top:
        x, y = x / units, y / units
        if master == "rop_slice":
            if orient not in ("N", "FS"):
                fail(f"{name}: orientation {orient} is not handled")
            slices.append((x, y, x + slice_w, y + slice_h))
            for memory, mx, my in local:
                mw, mh = lef_size(memory)
                bottom = y + my if orient == "N" else y + slice_h - my - mh
                memories.append((x + mx, bottom, x + mx + mw, bottom + mh))
        elif not PHYSICAL.match(master):
            cells.add((min(int(x // step_x), columns - 1), min(int(y // step_y), rows - 1)))
    if len(slices) != 6:
        fail(f"{top_def}: {len(slices)} slices, not 6")

    kinds = {}
    for row in range(rows):
        for column in range(columns):
            left, bottom = column * step_x, row * step_y
            right, top_edge = left + step_x, bottom + step_y
            centre = (left + step_x / 2, bottom + step_y / 2)
            if (column, row) in cells:
                kind = "top cells"
            elif any(a <= left and b <= bottom and right <= c and top_edge <= d for a, b, c, d in memories):
                kind = "over a memory"
            elif any(a <= centre[0] <= c and b <= centre[1] <= d for a, b, c, d in slices):
                kind = "over a slice"
            else:
                kind = "margin or channel"
            kinds[(column, row)] = kind
    return (columns, rows), kinds


def main(arguments):
    if len(arguments) < 3:
        sys.exit(__doc__)
    top_def, slice_def, runs = arguments[0], arguments[1], arguments[2:]
    (columns, rows), kinds = window_kinds(top_def, slice_def)
    read = set()
    for run in runs:
        report = drc_windows.run_report(run)
        if report[0] not in ("pass", "fail"):
            fail(f"{run}: no verdict")
        for clip in glob.glob(f"{run}/drc/window*.gds"):
            if not drc_windows.deck_finished(clip):
                fail(f"{clip}: the deck did not finish on this clip")
            layout, cell = drc_windows.read_clip(clip)
            box = drc_windows.die_box(layout, cell, clip)
            grid = (box.left, box.bottom, columns, rows, box.width() / columns, box.height() / rows)
            read.add(drc_windows.locate(layout, cell, grid, clip))

    print(f"{columns} x {rows} = {columns * rows} windows over {len(runs)} runs")
    print(f"{'kind':20s} {'windows':>8s} {'read':>6s} {'not read':>9s}")
    for kind in KINDS:
        members = [place for place, value in kinds.items() if value == kind]
        done = [place for place in members if place in read]
        print(f"{kind:20s} {len(members):8d} {len(done):6d} {len(members) - len(done):9d}")
    print(f"{'all':20s} {len(kinds):8d} {len(read):6d} {len(kinds) - len(read):9d}")
    for kind in KINDS:
        missing = sorted((place for place, value in kinds.items() if value == kind and place not in read),
                         key=lambda place: (place[1], place[0]))
        if missing:
            print(f"not read, {kind}: " + " ".join(f"{c},{r}" for c, r in missing))


if __name__ == "__main__":
    main(sys.argv[1:])

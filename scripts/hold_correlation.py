#!/usr/bin/env python3
"""Hold slack of the flow's timing against sign-off's, end by end.

usage: hold_correlation.py ends SIGNOFF_RUN COUNT FOLDER
       hold_correlation.py table SIGNOFF_RUN LIMIT_PS FIXED [BASE [OTHER...]]

'ends' writes FOLDER/SCENE.ends, sign-off's COUNT worst hold ends of each
scene. 'table' reads each flow run (LABEL=FOLDER, written by
hold_correlation.tcl with those ends) and prints, for each end, sign-off's
slack and each run's, and with a BASE splits its difference from FIXED into
the parts of the check. It fails when FIXED misses sign-off by more than
LIMIT_PS on any end at the fast corner; the slow corner's ends are listed
and not judged.
"""
import csv
import os
import sys

# flow scene: sign-off's mode and corner
SCENES = {"fast": ("func", "FF"), "shift_fast": ("shift", "FF"), "slow": ("func", "SS")}
JUDGED = {"fast", "shift_fast"}
PARTS = ["launch_clock", "data_path", "capture_clock", "crpr", "uncertainty_and_hold"]


def fail(message):
    sys.exit(f"hold correlation: FAIL {message}")


def signoff_slacks(run, scene):
    mode, corner = SCENES[scene]
    path = f"{run}/timing/{mode}/{corner}/sta.tsv"
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                if len(fields) < 6:
                    fail(f"{path}: short slack line: {line.strip()}")
                try:
                    value = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"{path}: unparsed slack: {line.strip()}")
                end = fields[5]
                slacks[end] = min(value, slacks.get(end, value))
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    if not slacks:
        fail(f"{path} has no hold slack")
    return slacks


def flow_rows(folder, scene):
    path = f"{folder}/{scene}.tsv"
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    found = {}
    for row in rows:
        try:
            found[row["endpoint"]] = {key: float(row[key]) for key in ["slack"] + PARTS}
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unparsed row {row}")
    return found


def write_ends(run, count, folder):
    os.makedirs(folder, exist_ok=True)
    for scene in SCENES:
        slacks = signoff_slacks(run, scene)
        worst = sorted(slacks, key=lambda end: (slacks[end], end))[:count]
        if len(worst) < count:
            fail(f"{scene}: sign-off lists {len(worst)} hold ends, not {count}")
        with open(f"{folder}/{scene}.ends", "w") as handle:
            handle.write("\n".join(worst) + "\n")
        print(f"hold correlation: {scene}: {count} ends from {slacks[worst[0]]:.2f} to {slacks[worst[-1]]:.2f} ps")


def table(run, limit, runs):
    labels = [label for label, _ in runs]
    fixed = labels[0]
    base = labels[1] if len(labels) > 1 else None
    parts = PARTS if base else []
    misses = []
    unjudged = []
    for scene in SCENES:
        mode, corner = SCENES[scene]
        slacks = signoff_slacks(run, scene)
        results = {label: flow_rows(folder, scene) for label, folder in runs}
        ends = list(results[fixed])
        if not ends:
            fail(f"{scene}: {fixed} has no ends")
        split = f"; {base} minus {fixed} split into the check's parts" if base else ""
        judged = "" if scene in JUDGED else " (listed, not judged)"
        print(f"\n{mode} {corner} ({scene}), hold slack in ps{split}{judged}")
        head = ["end", "sign-off"] + labels + [f"{fixed} off"] + [f"d {part}" for part in parts]
        print("\t".join(head))
        for end in ends:
            if end not in slacks:
                fail(f"{scene}: sign-off has no hold slack at {end}")
            row = [end, f"{slacks[end]:.2f}"]
            for label in labels:
                if end not in results[label]:
                    fail(f"{scene}: run {label} has no row for {end}")
                row.append(f"{results[label][end]['slack']:.2f}")
            off = results[fixed][end]["slack"] - slacks[end]
            row.append(f"{off:+.2f}")
            for part in parts:
                row.append(f"{results[base][end][part] - results[fixed][end][part]:+.2f}")
            print("\t".join(row))
            if abs(off) > limit:
                (misses if scene in JUDGED else unjudged).append(f"{scene} {end} {off:+.2f} ps")
        worst = {label: min(row["slack"] for row in results[label].values()) for label in labels}
        print(f"worst: sign-off {min(slacks[end] for end in ends):.2f}, "
              + ", ".join(f"{label} {value:.2f}" for label, value in worst.items()))
    if unjudged:
        print(f"\nhold correlation: {len(unjudged)} ends of the slow corner off by more than {limit} ps (not judged): "
              + "; ".join(unjudged[:5]))
    if misses:
        fail(f"{fixed} misses sign-off by more than {limit} ps on {len(misses)} ends: " + "; ".join(misses[:5]))
    print(f"\nhold correlation: PASS {fixed} within {limit} ps of sign-off on every end at the fast corner")


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "ends":
        write_ends(arguments[1], int(arguments[2]), arguments[3])
    elif len(arguments) >= 4 and arguments[0] == "table":
        runs = []
        for argument in arguments[3:]:
            label, _, folder = argument.partition("=")
            if not folder:
                fail(f"run {argument} is not LABEL=FOLDER")
            runs.append((label, folder))
        table(arguments[1], float(arguments[2]), runs)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])

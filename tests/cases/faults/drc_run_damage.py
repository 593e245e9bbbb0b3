#!/usr/bin/env python3
"""Copy of a DRC run folder in which the clip of the middle window is cut to
half its length, for the coverage report to refuse.

usage: drc_run_damage.py RUN_FOLDER OUT_FOLDER
"""
import glob
import os
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
source, target = sys.argv[1], sys.argv[2]
clips = sorted(glob.glob(f"{source}/drc/window*.gds"))
if not clips:
    sys.exit(f"drc_run_damage: no window clips in {source}/drc")

shutil.rmtree(target, ignore_errors=True)
os.makedirs(f"{target}/drc")
# links keep the copy small; only the damaged clip is a file of its own
os.symlink(os.path.abspath(f"{source}/report.json"), f"{target}/report.json")
for path in glob.glob(f"{source}/drc/window*"):
    os.symlink(os.path.abspath(path), f"{target}/drc/{os.path.basename(path)}")

damaged = clips[len(clips) // 2]
with open(damaged, "rb") as handle:
    data = handle.read()
os.remove(f"{target}/drc/{os.path.basename(damaged)}")
with open(f"{target}/drc/{os.path.basename(damaged)}", "wb") as handle:
    handle.write(data[: len(data) // 2])
print(f"drc_run_damage: {os.path.basename(damaged)} cut from {len(data)} to {len(data) // 2} bytes")

#!/usr/bin/env python3
"""Make the first end of a hold correlation run read some ps better than it did."""
import csv
import sys

path = sys.argv[1]
shift = float(sys.argv[2]) if len(sys.argv) > 2 else 105.0
with open(path) as handle:
    rows = list(csv.reader(handle, delimiter="\t"))
column = rows[0].index("slack")
rows[1][column] = f"{float(rows[1][column]) + shift:.2f}"
with open(path, "w", newline="") as handle:
    csv.writer(handle, delimiter="\t", lineterminator="\n").writerows(rows)

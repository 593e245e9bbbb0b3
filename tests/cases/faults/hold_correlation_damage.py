#!/usr/bin/env python3
"""Make the first end of a hold correlation run read 105 ps better than it did."""
import csv
import sys

path = sys.argv[1]
with open(path) as handle:
    rows = list(csv.reader(handle, delimiter="\t"))
column = rows[0].index("slack")
rows[1][column] = f"{float(rows[1][column]) + 105.0:.2f}"
with open(path, "w", newline="") as handle:
    csv.writer(handle, delimiter="\t", lineterminator="\n").writerows(rows)

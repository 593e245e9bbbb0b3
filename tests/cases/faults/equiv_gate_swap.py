#!/usr/bin/env python3
"""Copy of a netlist with the first XOR2 (or XNOR2) cell swapped for its
complement, for the equivalence check to catch.

usage: equiv_gate_swap.py IN OUT
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

cell = re.compile(r"^(\s*)(X(?:N?)OR2)(x\w+_ASAP7_75t_\w+)(\s+)(\S+)", re.M)
match = cell.search(text)
if not match:
    sys.exit(f"equiv_gate_swap: no XOR2 or XNOR2 cell in {source}")
swapped = "XNOR2" if match.group(2) == "XOR2" else "XOR2"
text = text[:match.start(2)] + swapped + text[match.end(2):]
print(f"equiv_gate_swap: {match.group(5)} is now {swapped}{match.group(3)} (was {match.group(2)}{match.group(3)})")

with open(target, "w") as channel:
    channel.write(text)

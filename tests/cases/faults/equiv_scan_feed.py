#!/usr/bin/env python3
"""Copy of a stitched slice netlist in which scan_in[K] also reaches the data
input of the first flop of chain K through an OR gate, so that the scan input
feeds functional state with scan_en at 0, for the equivalence check to catch.

usage: equiv_scan_feed.py IN OUT [K]
"""
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) == 4 else 0
text = open(source).read()

statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
instances = []
for match in statement.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    instances.append((match, pins))

# forward from the port through buffers to the first scan input
net = f"scan_in[{chain}]"
first = None
for _ in range(20):
    loads = [(match, pins) for match, pins in instances if net in pins.values()]
    flops = [(match, pins) for match, pins in loads if pins.get("SI") == net]
    if flops:
        first = flops[0]
        break
    buffers = [pins["Y"] for match, pins in loads
               if re.match(r"(BUF|HB)", match.group(1)) and pins.get("A") == net and "Y" in pins]
    if len(buffers) != 1:
        break
    net = buffers[0]
if first is None:
    sys.exit(f"equiv_scan_feed: no scan flop reached from scan_in[{chain}] through buffers in {source}")

match, pins = first
flop = match.group(2)
data = pins["D"]
body = match.group(3)
damaged = re.sub(r"\.D\s*\(\s*" + re.escape(data) + r"\s*\)", ".D(scan_feed_d)", body, count=1)
gate = (f" OR2x2_ASAP7_75t_R scan_feed (.A({data}),\n    .B({net}),\n    .Y(scan_feed_d));\n")
text = text[:match.start(3)] + damaged + text[match.end(3):]
end = text.rindex("endmodule")
text = text[:end] + gate + text[end:]
header = re.search(r"\bmodule\s+\w+\s*\(.*?\);\n", text, re.S)
text = text[:header.end()] + " wire scan_feed_d;\n" + text[header.end():]
print(f"equiv_scan_feed: {flop.strip()} now takes D = {data} | {net} (scan_in[{chain}])")

with open(target, "w") as channel:
    channel.write(text)

"""Sign-off configuration for the hand-off: the timing corners, and the bump map as a table.

    handoff_config.py corners signoff/rop_cluster.toml rop_slice
    handoff_config.py bumps signoff/rop_cluster.bumps.toml OUT
    handoff_config.py notes build/handoff/rop_cluster/rop_cluster_slow.lib OUT
"""

import re
import sys
import tomllib


def fail(message):
    print(f"handoff_config: {message}", file=sys.stderr)
    sys.exit(1)


# The corners at which sign-off times a partition are the keys of its
# timing views in the configuration of the level above.
def corners(config, macro):
    with open(config, "rb") as source:
        data = tomllib.load(source)
    for entry in data.get("macro", []):
        if entry.get("name") == macro:
            names = list(entry.get("lib", {}))
            if not names:
                fail(f"{config} gives {macro} no timing views")
            print(" ".join(names))
            return
    fail(f"{config} has no [[macro]] {macro}")


# The bumps stand in the file's comment table (name, net, centre); the
# feed points under each pad are its data. Every point must lie under the
# pad of one bump of its own net, and every bump must have points.
def bumps(config, out):
    with open(config, "rb") as source:
        data = tomllib.load(source)
    pad = None
    table = []
    with open(config) as source:
        for line in source:
            found = re.match(r"#.*?([\d.]+) um pads", line)
            if found:
                pad = float(found.group(1))
            found = re.match(r"#\s+(B\d+_\d+)\s+(VDD|VSS)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s*$", line)
            if found:
                name, net, x, y, points = found.groups()
                table.append([name, float(x), float(y), net, int(points), 0])
    if pad is None or not table:
        fail(f"no pad size or no bump table in {config}")
    sources = data.get("power", {}).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        fail(f"{config} has sources for {sorted(sources)}, not VDD and VSS")
    for net, points in sources.items():
        for layer, x, y in points:
            under = [bump for bump in table
                     if abs(x - bump[1]) <= pad / 2 and abs(y - bump[2]) <= pad / 2]
            if len(under) != 1 or under[0][3] != net:
                fail(f"{net} point {layer} {x} {y} lies under {len(under)} pads, not one of {net}")
            under[0][5] += 1
    for name, x, y, net, points, counted in table:
        if points != counted:
            fail(f"bump {name} lists {points} points and has {counted}")
    with open(out, "w") as target:
        target.write(f"# rop_cluster bumps, written from {config}: pad centres in um from the die origin,\n")
        target.write(f"# {pad:g} um pads on M9\n")
        target.write(f"{'bump':<8}{'x':>10}{'y':>10}  net\n")
        for name, x, y, net, points, counted in table:
            target.write(f"{name:<8}{x:>10.3f}{y:>10.3f}  {net}\n")
    print(f"handoff_config: {len(table)} bumps, {sum(row[5] for row in table)} feed points")


# Clock pins that the setup and hold arcs of each input pin are related to,
# from a timing view that write_timing_model wrote (one pin group per bit).
def constraint_clocks(lib):
    clocks = {}
    pin = None
    related = None
    with open(lib) as source:
        for line in source:
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
            found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if found:
                related = found.group(1)
            found = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?', line)
            if found and found.group(1).startswith(("setup", "hold")) and pin and related:
                clocks.setdefault(pin, set()).add(related)
    return clocks


# The top's view has no control clock: it is made inside the cluster, so the
# AXI port's arcs can only refer to clk, one core cycle apart.
def notes(lib, out):
    clocks = constraint_clocks(lib)
    axi = {pin: related for pin, related in clocks.items() if pin.startswith("axi_")}
    if not axi:
        fail(f"{lib} has no setup or hold arcs on axi_ inputs")
    if any("ctl_clk" in related or "clk" not in related for related in axi.values()):
        fail(f"{lib}: axi_ arcs refer to {sorted(set().union(*axi.values()))}, not clk")
    with open(out, "w") as target:
        target.write("rop_cluster hand-off views, written by make rop_cluster-handoff.\n\n")
        target.write(f"In the Liberty views the setup and hold arcs of the AXI inputs ({len(axi)} have arcs) are\n")
        target.write("related to clk, since the control clock is made inside the cluster. They are single-cycle\n")
        target.write("to clk, while ctl_clk, which times these paths in the cluster, rises on every second clk\n")
        target.write("edge. A two-cycle setup multicycle path on the AXI inputs gives them the control clock's\n")
        target.write("period when the cluster is timed from these views.\n")
    print(f"handoff_config: {len(axi)} AXI inputs with arcs to clk in {lib}")


if len(sys.argv) == 4 and sys.argv[1] == "corners":
    corners(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 4 and sys.argv[1] == "bumps":
    bumps(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 4 and sys.argv[1] == "notes":
    notes(sys.argv[2], sys.argv[3])
else:
    fail("usage: corners CONFIG MACRO, bumps CONFIG OUT, or notes LIB OUT")

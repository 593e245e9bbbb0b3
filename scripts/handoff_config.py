"""Sign-off configuration for the hand-off: the timing corners, the bump map as a table, and
the notes on the top's timing views.

    handoff_config.py corners signoff/rop_cluster.toml rop_slice
    handoff_config.py bumps signoff/rop_cluster.bumps.toml OUT
    handoff_config.py notes OUT build/handoff/rop_cluster/rop_cluster_slow.lib ...
"""

import re
import sys
import textwrap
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


# Timing arcs of each pin of a view that write_timing_model wrote (one pin
# group per bit): {pin: [(related pin, timing type, values)]}, with the
# values of the arc's delay or constraint tables, transitions left out.
def arcs(lib):
    found = {}
    pin = None
    arc = None
    depth = 0
    pin_depth = 0
    table = None
    kind = None
    with open(lib) as source:
        for line in source:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
                found.setdefault(pin, [])
            if pin is not None and re.match(r"\s*timing\s*\(\s*\)", line):
                arc = {"related": None, "type": "combinational", "values": []}
                found[pin].append(arc)
            if arc is not None:
                match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
                if match:
                    arc["related"] = match.group(1)
                match = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?', line)
                if match:
                    arc["type"] = match.group(1)
                match = re.match(r"\s*(\w+)\s*\(", line)
                if match and match.group(1) != "values":
                    kind = match.group(1)
                if "values" in line and kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    table = ""
                if table is not None:
                    table += line
                    if ")" in line:
                        arc["values"] += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.split("values", 1)[1])]
                        table = None
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
                arc = None
    return found


# The top's view has no control clock: it is made inside the cluster, so the
# AXI port's arcs can only refer to clk. The figures in the notes come from
# the views themselves.
def notes(out, libs):
    lines = []
    for lib in libs:
        corner = re.sub(r"^rop_cluster_|\.lib$", "", lib.split("/")[-1])
        axi = {pin: entries for pin, entries in arcs(lib).items() if pin.startswith("axi_")}
        if not axi:
            fail(f"{lib} has no axi_ pins")
        related = {entry["related"] for entries in axi.values() for entry in entries}
        if "ctl_clk" in related:
            fail(f"{lib}: axi_ arcs refer to ctl_clk")
        figures = {}
        for pin, entries in axi.items():
            for entry in entries:
                if entry["related"] != "clk":
                    continue
                kind = entry["type"]
                if kind.startswith("setup"):
                    key = "setup"
                elif kind.startswith("hold"):
                    key = "hold"
                elif kind == "rising_edge":
                    key = "output"
                else:
                    fail(f"{lib}: {pin} has a {kind} arc to clk")
                if not entry["values"]:
                    fail(f"{lib}: {pin} has a {kind} arc to clk without values")
                figure = figures.setdefault(key, {"pins": set(), "values": []})
                figure["pins"].add(pin)
                figure["values"] += entry["values"]
        for key in ("setup", "hold", "output"):
            if key not in figures:
                fail(f"{lib}: no {key} arcs of axi_ pins to clk")
        silent = sorted(pin for pin, entries in axi.items() if not any(entry["related"] == "clk" for entry in entries))
        lines.append((corner, figures, silent))
    with open(out, "w") as target:
        target.write("rop_cluster hand-off views, written by make rop_cluster-handoff.\n\n")
        target.write("The control clock ctl_clk is made inside the cluster and has no pin, so in the Liberty\n")
        target.write("views every arc of the AXI ports is related to clk. The views hold no multicycle: a\n")
        target.write("timer that reads them checks each AXI path within one clk period, while inside the\n")
        target.write("cluster the same paths are timed against ctl_clk, which rises on every second clk edge.\n")
        target.write("Timed from these views, the AXI inputs and outputs need a setup multicycle of 2 and a\n")
        target.write("hold multicycle of 1 against clk, with the AXI master launching and sampling on the clk\n")
        target.write("edges at which ctl_phase is high.\n\n")
        target.write("Arcs to clk, in ps over every table entry:\n\n")
        target.write(f"{'view':<10}{'setup (inputs)':>24}{'hold (inputs)':>24}{'clock to output':>24}\n")
        for corner, figures, silent in lines:
            cells = []
            for key in ("setup", "hold", "output"):
                figure = figures[key]
                cells.append(f"{min(figure['values']):.1f} to {max(figure['values']):.1f} ({len(figure['pins'])})")
            target.write(f"{corner:<10}" + "".join(f"{cell:>24}" for cell in cells) + "\n")
        text = ("The number of pins with such arcs stands in parentheses. AXI pins without arcs, "
                "whose logic is constant or unread inside the cluster: " + ", ".join(lines[0][2]) + ".")
        target.write("\n" + textwrap.fill(text, 90) + "\n")
        if any(silent != lines[0][2] for corner, figures, silent in lines):
            fail("the views differ in which AXI pins have arcs")
    for corner, figures, silent in lines:
        print(f"handoff_config: {corner}: {len(figures['setup']['pins'])} AXI inputs and "
              f"{len(figures['output']['pins'])} AXI outputs with arcs to clk")


if len(sys.argv) == 4 and sys.argv[1] == "corners":
    corners(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 4 and sys.argv[1] == "bumps":
    bumps(sys.argv[2], sys.argv[3])
elif len(sys.argv) >= 4 and sys.argv[1] == "notes":
    notes(sys.argv[2], sys.argv[3:])
else:
    fail("usage: corners CONFIG MACRO, bumps CONFIG OUT, or notes OUT LIB ...")

#!/usr/bin/env python3
"""Copy of a Verilog netlist for the equivalence check."""
import argparse
import re
import sys


def drop_output(text, name, source):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_prepare: no module header in {source}")
    ports = header.group(1)
    kept = re.sub(r"(,\s*)?\b" + re.escape(name) + r"\b(\s*,)?",
                  lambda m: "," if m.group(1) and m.group(2) else "", ports, count=1)
    if kept == ports:
        sys.exit(f"equiv_prepare: no port {name} in {source}")
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output\s+(\[\d+:\d+\]\s*)?" + re.escape(name) + r"\s*;", re.M)
    if len(declaration.findall(text)) != 1:
        sys.exit(f"equiv_prepare: {name} is not declared once as an output in {source}")
    wire = re.search(r"^\s*wire\s+(\[\d+:\d+\]\s*)?" + re.escape(name) + r"\s*;", text, re.M)
    return declaration.sub(lambda m: "" if wire else f"{m.group(1)}wire {m.group(2) or ''}{name};", text)


def fold(text, instance, pin, buffer, source):
    buffer_cell, buffer_in, buffer_out = buffer.split(":")
    name = re.escape("\\" + instance) if re.search(r"[.\[\]]", instance) else re.escape(instance)
    pattern = re.compile(r"^(\s*)(\S+)\s+(" + name + r")\s*\((.*?)\);", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"equiv_prepare: {len(found)} instances named {instance} in {source}")
    match = found[0]
    pins = {key: net.strip() for key, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(4))}
    outputs = [key for key in pins if key in ("Y", "Q", "QN", "Z", "ZN")]
    if pin not in pins or len(outputs) != 1:
        sys.exit(f"equiv_prepare: {instance} ({match.group(2)}) has no pin {pin} or not one output")
    print(f"equiv_prepare: {instance} ({match.group(2)}) now passes {pin} ({pins[pin]})")
    replacement = f"{match.group(1)}{buffer_cell} {match.group(3)} (.{buffer_in}({pins[pin]}), .{buffer_out}({pins[outputs[0]]}));"
    return text[:match.start()] + replacement + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="an output that the other design ties off")
    parser.add_argument("--fold", action="append", default=[], metavar="INSTANCE:PIN",
                        help="a cell that passes one input in the mode under check")
    parser.add_argument("--buffer", default="", metavar="CELL:IN:OUT", help="the cell that replaces a folded one")
    options = parser.parse_args()
    if options.fold and not options.buffer:
        sys.exit("equiv_prepare: --fold needs --buffer")

    text = open(options.source).read()
    for name in options.drop_output:
        text = drop_output(text, name, options.source)
    for item in options.fold:
        instance, pin = item.rsplit(":", 1)
        text = fold(text, instance, pin, options.buffer, options.source)
    with open(options.target, "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence job with some output ports taken off.

The scan outputs are not in the reference, so the copy turns each of them
into a plain wire of the same width that its drivers still drive.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--remove", nargs="+", default=[])
parser.add_argument("netlist")
parser.add_argument("copy")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

for port in args.remove:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        raise SystemExit(f"{args.netlist}: no output {port}")
    text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    header = re.compile(r"(module\s+\S+\s*\()(.*?)(\);)", re.S)
    module = header.search(text)
    ports = [name.strip() for name in module.group(2).split(",")]
    if port not in ports:
        raise SystemExit(f"{args.netlist}: {port} is not in the port list")
    ports.remove(port)
    text = text[:module.start(2)] + ",\n    ".join(ports) + text[module.end(2):]

with open(args.copy, "w") as copy:
    copy.write(text)

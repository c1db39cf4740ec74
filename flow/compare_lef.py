#!/usr/bin/env python3
"""Two LEF abstracts of one macro, release against release: size, pins and
obstructions. Size and pins must agree, obstructions are reported."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--macro", default="sts_che")
parser.add_argument("--show", type=int, default=5)
args = parser.parse_args()


def read(path):
    """Size, pin shapes and antenna figures by pin, and obstruction shapes
    by layer of a macro."""
    size = None
    pins = defaultdict(set)
    antennas = defaultdict(list)
    obstructions = defaultdict(set)
    inside = False
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == args.macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == args.macro:
            inside = False
        elif words[0].startswith("ANTENNA") and pin:
            antennas[pin].append(" ".join(words))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            shape = (layer, " ".join(words[1:]))
            if pin:
                pins[pin].add(shape)
            elif in_obs:
                obstructions[layer].add(shape[1])
    if size is None:
        print(f"compare_lef: FAIL, no macro {args.macro} in {path}")
        sys.exit(2)
    return size, pins, antennas, obstructions


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


old_size, old_pins, old_antennas, old_obstructions = read(args.old)
new_size, new_pins, new_antennas, new_obstructions = read(args.new)
misses = []

# Outline
print(f"size: {old_size[0]} x {old_size[1]} um and {new_size[0]} x {new_size[1]} um")
if old_size != new_size:
    misses.append("size differs")

# Pins: the same names with the same shapes
names = sorted(set(old_pins) | set(new_pins))
differing = [name for name in names if old_pins.get(name) != new_pins.get(name)]
print(f"pins: {len(old_pins)} and {len(new_pins)}, {len(differing)} differ {differing[:args.show]}")
if differing:
    misses.append(f"{len(differing)} pins differ")

# Antenna figures follow the wires behind a pin, which the ECO may change
changed = [name for name in names if old_antennas.get(name) != new_antennas.get(name)]
print(f"pin antenna figures: {len(changed)} pins differ {changed[:args.show]}")

# Obstructions: shapes added and removed on each layer
for layer in sorted(set(old_obstructions) | set(new_obstructions)):
    old_shapes = old_obstructions.get(layer, set())
    new_shapes = new_obstructions.get(layer, set())
    added = sorted(new_shapes - old_shapes)
    removed = sorted(old_shapes - new_shapes)
    print(f"obstructions on {layer}: {len(old_shapes)} and {len(new_shapes)} shapes, "
          f"{len(added)} added, {len(removed)} removed")
    for shape in added[:args.show]:
        print(f"  added   {shape}")
    for shape in removed[:args.show]:
        print(f"  removed {shape}")

same_bytes = digest(args.old) == digest(args.new)
print(f"files: {'byte-identical' if same_bytes else 'not byte-identical'}")
if misses:
    print(f"compare_lef: FAIL, {', '.join(misses)}")
    sys.exit(1)
print("compare_lef: pass, same size and pins")

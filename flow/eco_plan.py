#!/usr/bin/env python3
"""Functional ECO plan: the registers whose fan-in changed between two
synthesized netlists, and the gates of the new netlist that rebuild them."""

import argparse
import collections
import hashlib
import random
import re
import sys

# Register and gate views of the kit's cells
SEQUENTIAL = re.compile(r"^\s*(ff|latch|clock_gating_integrated_cell)\b")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")


PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def read_liberty(paths):
    """Output functions of the libraries' cells, as Python expressions on
    bit vectors, and the cells that hold state."""
    functions = collections.defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = pin = None
        with open(path) as file:
            for line in file:
                match = CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and SEQUENTIAL.match(line):
                    sequential.add(cell)
                match = FUNCTION.match(line)
                if cell and pin and match:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions, sequential


def read_lef_directions(paths):
    """Output pins of every macro in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


Instance = collections.namedtuple("Instance", "name master pins")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\(|\)|;|,|\.|\[\d+(?::\d+)?\]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Ports and instances of a flat gate-level netlist, as the synthesis
    writes it: one named connection a pin, no assigns."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    statements = module.split(";")
    inputs, outputs = set(), set()
    instances = {}
    port_bits = {}
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [net_name(name) for name in match.group(5).split(",")]
            if head == "wire":
                continue
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                port_bits[name] = bits
                (inputs if head == "input" else outputs).update(bits)
            continue
        if head == "assign":
            sys.exit(f"eco_plan: assign in {path} is not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_plan: unparsed statement in {path}: {statement[:80]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = net_name(net)
        instances[name] = Instance(name, master, pins)
    return inputs, outputs, instances


class Netlist:
    """Drivers and loads of one netlist, and the value of every net over a
    set of random patterns given to the ends of its cones: ports,
    registers, clock gates and macros."""

    def __init__(self, path, outputs_of, functions, sequential):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.outputs_of = outputs_of
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if pin in outputs_of[instance.master]:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        self.values = {}

    def is_state(self, name):
        master = self.instances[name].master
        return master in self.sequential or not master.startswith("sg13g2_")

    def leaf(self, net):
        """The name of the cone end that drives a net, or None for a gate."""
        if net in self.inputs:
            return f"port {net}"
        if net not in self.driver:
            return f"undriven {net}"
        name, pin = self.driver[net]
        if self.is_state(name):
            return f"state {name} {pin}"
        return None

    def gate_inputs(self, name):
        instance = self.instances[name]
        return [(pin, net) for pin, net in sorted(instance.pins.items()) if pin not in self.outputs_of[instance.master]]

    def value(self, net, leaf_value):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            missing = [n for _, n in self.gate_inputs(name) if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.instances[name].master
            expression = self.functions[master].get(pin)
            if expression is None:
                sys.exit(f"eco_plan: no function for {master} {pin}")
            scope = {p: self.values[n] for p, n in self.gate_inputs(name)}
            if expression in ("0", "1"):
                self.values[current] = leaf_value("tie " + expression)
            else:
                self.values[current] = eval(expression, {}, scope) & leaf_value("mask")
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Input pins of registers and macros, and output ports."""
        points = {}
        for instance in self.instances.values():
            if self.is_state(instance.name):
                for pin, net in instance.pins.items():
                    if pin not in self.outputs_of[instance.master]:
                        points[(instance.name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def cone(self, net):
        """Gates in the fan-in of a net, down to the cone ends."""
        gates = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            gates.add(name)
            stack.extend(n for _, n in self.gate_inputs(name))
        return gates


class Patterns:
    """The same random word for a cone end of either netlist."""

    def __init__(self, width, seed):
        self.width = width
        self.random = random.Random(seed)
        self.words = {"mask": (1 << width) - 1, "tie 0": 0, "tie 1": (1 << width) - 1}

    def __call__(self, leaf):
        if leaf not in self.words:
            self.words[leaf] = self.random.getrandbits(self.width)
        return self.words[leaf]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the layout that the plan edits")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--patterns", type=int, default=1 << 16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1", help="start of the names of new cells and nets")
    args = parser.parse_args()
    PREFIX = args.prefix + "_"

    functions, sequential = read_liberty(args.lib)
    outputs_of = read_lef_directions(args.lef)
    old = Netlist(args.old, outputs_of, functions, sequential)
    new = Netlist(args.new, outputs_of, functions, sequential)
    patterns = Patterns(args.patterns, args.seed)

    # Endpoints whose cone changed, and registers that come or go
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            continue
        if new.value(net, patterns) != old.value(old_points[point], patterns):
            changed.append(point)
    old_state = {name for name in old.instances if old.is_state(name)}
    new_state = {name for name in new.instances if new.is_state(name)}
    added = sorted(new_state - old_state)
    removed = sorted(old_state - new_state)
    for name in added:
        for pin, net in sorted(new.instances[name].pins.items()):
            if pin not in outputs_of[new.instances[name].master]:
                changed.append((name, pin))

    # Nets of the layout's netlist by their value, so that a cone of the new
    # one stops where it meets logic that the layout already has. Only
    # values that toggle in many patterns are matched, because a rarely set
    # net (a compare, say) looks like many others. The equivalence checks
    # of the result prove every match.
    def toggles(word):
        ones = bin(word).count("1")
        return min(ones, args.patterns - ones) >= args.patterns // 64

    layout = Netlist(args.layout, outputs_of, functions, sequential)
    for net in sorted(layout.endpoints().values()):
        layout.value(net, patterns)
    known = {}
    for net, word in sorted(layout.values.items()):
        if net in layout.driver and layout.leaf(net) is None and toggles(word):
            name, pin = layout.driver[net]
            if re.match(r"sg13g2_(buf|dlygate)", layout.instances[name].master):
                continue
            known.setdefault(word, (name, pin))

    def match(net):
        if new.leaf(net) is not None:
            return None
        word = new.value(net, patterns)
        return known.get(word) if toggles(word) else None

    # Cones of the new netlist behind every changed endpoint. Buffers are
    # looked through, since the layout keeps its own buffering, and each
    # gate and net of a cone gets a name of its own in the layout.
    def source(net):
        while net in new.driver and re.match(r"sg13g2_buf_\d+$", new.instances[new.driver[net][0]].master):
            name = new.driver[net][0]
            net = new.gate_inputs(name)[0][1]
        return net

    def reference(net):
        net = source(net)
        leaf = new.leaf(net)
        if leaf is None and match(net):
            return ["driver", *match(net)]
        if leaf is None:
            name, pin = new.driver[net]
            master = new.instances[name].master
            if master.startswith("sg13g2_tie"):
                return ["tie", "1" if "hi" in master else "0"]
            return ["net", PREFIX + net.strip("_")]
        kind, *rest = leaf.split()
        if kind == "state" and rest[0] in added:
            return ["net", PREFIX + net.strip("_")]
        if kind == "undriven":
            sys.exit(f"eco_plan: endpoint cone reaches undriven net {net}")
        return [kind, *rest]

    gates = set()
    stack = [new_points[point] if point in new_points else None for point in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None:
            continue
        net = source(net)
        if net in seen or new.leaf(net) is not None or match(net):
            continue
        seen.add(net)
        name, _ = new.driver[net]
        if new.instances[name].master.startswith("sg13g2_tie"):
            continue
        gates.add(name)
        stack.extend(n for _, n in new.gate_inputs(name))

    lines = [f"# generated by flow/eco_plan.py from {args.old} and {args.new}"]
    for name in added:
        lines.append(f"flop {name} {new.instances[name].master}")
    for name in removed:
        lines.append(f"remove {name}")
    for name in sorted(gates):
        lines.append(f"cell {PREFIX}{name.strip('_')} {new.instances[name].master}")
    for name in sorted(gates):
        for pin, net in sorted(new.instances[name].pins.items()):
            if pin in outputs_of[new.instances[name].master]:
                lines.append(f"connect {PREFIX}{name.strip('_')} {pin} net {PREFIX}{net.strip('_')}")
            else:
                lines.append(f"connect {PREFIX}{name.strip('_')} {pin} " + " ".join(reference(net)))
    for name in added:
        for pin, net in sorted(new.instances[name].pins.items()):
            if pin in outputs_of[new.instances[name].master]:
                lines.append(f"connect {name} {pin} net {PREFIX}{net.strip('_')}")
    for name, pin in changed:
        if name == "port":
            sys.exit(f"eco_plan: output port {pin} changed, which the plan does not handle")
        net = new.instances[name].pins[pin]
        kind = "clock" if pin == "CLK" else "connect"
        lines.append(f"{kind} {name} {pin} " + " ".join(reference(net)))

    with open(args.plan, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_plan: {len(changed)} endpoints changed, {len(added)} registers added, "
          f"{len(removed)} removed, {len(gates)} gates in their cones")
    for point in changed:
        print("  changed", *point)


if __name__ == "__main__":
    main()

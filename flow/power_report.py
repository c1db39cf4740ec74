#!/usr/bin/env python3
"""Power of a sign-off run by unit, by group and by register bank."""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"sg13g2_(s?dfr|dll|dlh|sdf)")
CLOCK_NAMES = ("clkbuf", "clkload", "sram_clock", "clock_")
REPAIR_NAMES = ("rebuffer", "fanout", "split", "hold", "input", "output", "wire", "max_cap", "load_slew", "repair")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
GROUPS = ["flip-flops", "clock network", "combinational", "repair buffers", "other buffers and inverters",
          "SRAMs", "clock gates", "fill, decap and antenna"]


def fail(message):
    print(f"power_report: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path} has no instance table header")
        total = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
            try:
                rows.append((fields[0], fields[1], float(fields[total])))
            except ValueError:
                fail(f"{path}:{number} has no number in total_w")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number} is not an activity line")
            key = match.group(1).replace("\\", "")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    cells, pins, driver = {}, {}, {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = cell
        pins[name] = {}
        for pin, net in connection.findall(body):
            if not net:
                continue
            net = net.lstrip("\\").strip()
            pins[name][pin] = net
            if pin in OUTPUT_PINS:
                driver[net] = name
    if not cells:
        fail(f"{path} holds no cell instance")
    return cells, pins, driver


def clock_source(flop, cells, pins, driver):
    """The clock gate in front of a flop, or None, and the root net."""
    net = pins[flop].get("CLK")
    for _ in range(64):
        if net is None:
            return None, "unconnected"
        source = driver.get(net)
        if source is None:
            return None, net
        cell = cells[source]
        if "lgcp" in cell:
            gate = source
            root_gate, root = clock_source_of_gate(gate, cells, pins, driver)
            return gate, root
        if BUFFER.match(cell):
            net = pins[source].get("A")
            continue
        return None, f"{source} ({cell})"
    fail(f"clock path of {flop} does not end")


def clock_source_of_gate(gate, cells, pins, driver):
    net = pins[gate].get("CLK")
    while net is not None and net in driver and BUFFER.match(cells[driver[net]]):
        net = pins[driver[net]].get("A")
    return None, net


def group_of(name, cell):
    top_level = "." not in name
    if cell.startswith("RM_"):
        return "SRAMs"
    if "lgcp" in cell:
        return "clock gates"
    if FLOP.match(cell):
        return "flip-flops"
    if PHYSICAL.match(cell):
        return "fill, decap and antenna"
    if top_level and name.startswith(CLOCK_NAMES):
        return "clock network"
    if top_level and name.startswith(REPAIR_NAMES):
        return "repair buffers"
    if BUFFER.match(cell):
        return "other buffers and inverters"
    return "combinational"


def unit_of(name):
    if "." not in name:
        return "top level"
    return re.sub(r"\[\d+\]", "", name.split(".", 1)[0])


def bank_of(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[]", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, with power/ and activity/")
    parser.add_argument("--netlist", required=True, help="the netlist that the run read")
    parser.add_argument("--title", required=True)
    parser.add_argument("--banks", help="every bank as a table of tab-separated values")
    parser.add_argument("--clock", default="clk", help="the free-running clock that duty is counted in")
    args = parser.parse_args()

    rows = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    cells, pins, driver = read_netlist(args.netlist)
    if args.clock not in activity:
        fail(f"the activity names no clock {args.clock}")
    clock_rate = {}
    for clock in ("clk", "reg_clk"):
        if clock in activity:
            clock_rate[clock] = activity[clock][0]

    total = sum(power for _, _, power in rows)
    by_group = collections.Counter()
    count_group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    banks = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "gates": set(), "roots": set(),
                                             "clock": [], "data": []})
    for name, cell, power in rows:
        group = group_of(name, cell)
        by_group[group] += power
        count_group[group] += 1
        by_unit[unit_of(name)][group] += power
        if group != "flip-flops":
            continue
        if name not in cells:
            fail(f"flop {name} is not in {args.netlist}")
        bank = banks[bank_of(name)]
        bank["flops"] += 1
        bank["power"] += power
        gate, root = clock_source(name, cells, pins, driver)
        bank["gates"].add(gate)
        bank["roots"].add(root)
        clock_pin = activity.get(f"{name}.CLK")
        data_pin = activity.get(f"{name}.Q")
        if clock_pin is None or data_pin is None:
            fail(f"the activity gives no CLK or Q of {name}")
        rate = clock_rate.get(root, clock_rate[args.clock])
        bank["clock"].append(clock_pin[0] / rate)
        bank["data"].append(data_pin[0] / rate * 2)

    def mw(value):
        return f"{value * 1e3:.2f}"

    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Total {mw(total)} mW over {len(rows)} instances.")
    print()
    print("By group")
    print("--------")
    print()
    table = [("group", "cells", "mW")] + [(group, str(count_group[group]), mw(by_group[group]))
                                          for group in GROUPS if count_group[group]]
    print_table(table)
    print("By unit")
    print("-------")
    print()
    short = {"flip-flops": "flops", "clock network": "clock", "combinational": "logic", "repair buffers": "repair",
             "other buffers and inverters": "buffers", "SRAMs": "SRAMs", "clock gates": "gates"}
    header = ("unit",) + tuple(short[group] for group in GROUPS if group in short) + ("total",)
    table = [header]
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        groups = by_unit[unit]
        table.append((unit,) + tuple(mw(groups[group]) for group in GROUPS if group in short)
                     + (mw(sum(groups.values())),))
    print_table(table)

    ordered = sorted(banks.items(), key=lambda item: -item[1]["power"])
    gated_flops = sum(bank["flops"] for _, bank in ordered if None not in bank["gates"])
    all_flops = sum(bank["flops"] for _, bank in ordered)
    print("Register banks")
    print("--------------")
    print()
    print(f"{len(ordered)} banks, {all_flops} flops, {gated_flops} of them behind a clock gate. Clock is the share of "
          "cycles in which the flops' clock pins see an edge, and data the share of cycles in which a bit changes "
          "(mean, then the busiest bit). Banks of at least eight flops and 0.05 mW:")
    print()
    table = [("bank", "flops", "mW", "gate", "clock", "data mean", "data max")]
    for key, bank in ordered:
        if bank["flops"] < 8 or bank["power"] < 0.05e-3:
            continue
        table.append(bank_row(key, bank))
    print_table(table)

    if args.banks:
        with open(args.banks, "w") as out:
            out.write("bank\tflops\tmw\tgate\tclock\tdata_mean\tdata_max\n")
            for key, bank in ordered:
                out.write("\t".join(bank_row(key, bank)) + "\n")


def bank_row(key, bank):
    gates = bank["gates"]
    if gates == {None}:
        gate = "no"
    elif None in gates:
        gate = "partly"
    else:
        gate = "yes"
    clock = sum(bank["clock"]) / len(bank["clock"])
    data_mean = sum(bank["data"]) / len(bank["data"])
    data_max = max(bank["data"])
    return (key, str(bank["flops"]), f"{bank['power'] * 1e3:.3f}", gate, f"{clock:.3f}", f"{data_mean:.3f}",
            f"{data_max:.3f}")


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(rows):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)
    print()


if __name__ == "__main__":
    main()

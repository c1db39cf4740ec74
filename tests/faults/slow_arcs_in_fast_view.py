# Deliberate test bug: gives the fast view the slow view's clock-to-output tables, as a view
# written with the slow corner's libraries still loaded would carry them
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True, help="fast view, rewritten in place")
args = parser.parse_args()

PIN = re.compile(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', re.S)
TIMING = re.compile(r"timing\(\) \{(.*?)\n      \}", re.S)
TABLE = re.compile(r"(cell_rise|rise_transition|cell_fall|fall_transition)\((\w+)\) \{\s*values\((.*?)\);", re.S)


def shape(values):
    return [row.count(",") for row in re.findall(r'"([^"]*)"', values)]


def clock_to_output(body):
    """Tables of each rising-edge timing group of a pin, by group and name"""
    groups = [timing.group(1) for timing in TIMING.finditer(body) if "timing_type : rising_edge;" in timing.group(1)]
    return [{table.group(1): table.group(3) for table in TABLE.finditer(group)} for group in groups]


slow = {pin.group(1): clock_to_output(pin.group(2)) for pin in PIN.finditer(open(args.slow).read())}
fast_text = open(args.fast).read()
changed = 0


def swap_pin(pin):
    slow_groups = slow.get(pin.group(1), [])
    index = -1

    def swap_timing(timing):
        nonlocal index
        if "timing_type : rising_edge;" not in timing.group(1):
            return timing.group(0)
        index += 1
        tables = slow_groups[index] if index < len(slow_groups) else {}

        def swap_table(table):
            global changed
            values = tables.get(table.group(1))
            if values is None or shape(values) != shape(table.group(3)):
                return table.group(0)
            changed += 1
            return table.group(0).replace(table.group(3), values)

        return TABLE.sub(swap_table, timing.group(0))

    return TIMING.sub(swap_timing, pin.group(0))


fast_text = PIN.sub(swap_pin, fast_text)
written = args.fast + ".fault"
with open(written, "w") as file:
    file.write(fast_text)
os.replace(written, args.fast)
print(f"{changed} clock-to-output tables of {args.fast} taken from {args.slow}")

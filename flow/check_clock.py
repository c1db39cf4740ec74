# Clock insertion and skew at the slow corner, run in openroad -python
import argparse
import os
import sys

from openroad import Design, Tech

env = os.environ
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# Design at the slow corner, with the functional constraints as they stand
# once the tree is built
tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
    tech.readLef(lef)
for lib in env["SLOW_LIB_FILES"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()


def tcl(command):
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{return \"error: $message\"}} else {{return $message}}")
    if result.startswith("error: "):
        sys.exit(f"check_clock: {command.strip().splitlines()[0]} fails: {result}")
    return result


tcl(f"source {env['LAYER_PARASITICS_FILE']}")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {env['SDC_FUNC']}")
tcl("set_propagated_clock [all_clocks]")

# Routed wires are extracted, placed ones estimated
routed = any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())
if routed:
    tcl("define_process_corner -ext_model_index 0 slow")
    tcl(f"extract_parasitics -ext_model_file {env['RCX_RULES']}")
    spef = os.path.splitext(args.report)[0] + ".spef"
    tcl(f"write_spef {spef}")
    tcl(f"read_spef {spef}")
    parasitics = "extracted"
else:
    resistance, capacitance = env["CLOCK_WIRE_RC"].split()
    tcl(f"set_wire_rc -clock -resistance {resistance} -capacitance {capacitance}")
    tcl("estimate_parasitics -placement")
    parasitics = "estimated from placement"

# Sinks of each clock: the clock pins of its rising-edge registers and the
# SRAM clock pins on its tree, each with its late arrival
tcl("""
proc clock_sinks {clock macros} {
    set found {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        lappend found "[get_full_name $pin] [get_property $pin arrival_max_rise]"
    }
    foreach cell [get_cells $macros] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set names [lmap other [get_property $pin clocks] {get_name $other}]
            if {[get_property $pin is_clock] && $clock in $names} {
                lappend found "[get_full_name $pin] [get_property $pin arrival_max_rise]"
            }
        }
    }
    return [join $found " "]
}
""")

insertion_limit = float(env["CLOCK_INSERTION_LIMIT"])
skew_limit = float(env["CLOCK_SKEW_LIMIT"])
clocks = tcl("lmap clock [all_clocks] {get_name $clock}").split()
macro_names = {inst.getName().replace("\\", "") for inst in block.getInsts() if inst.getMaster().isBlock()}
lines = [f"# clock sinks of {args.def_file}, slow corner, derated late arrival, parasitics {parasitics}"]
failures = []
for clock in clocks:
    values = tcl(f"clock_sinks {clock} {{{' '.join(sorted(macro_names))}}}").split()
    sinks = {name: float(time) for name, time in zip(values[0::2], values[1::2])}
    if not sinks:
        failures.append(f"{clock} has no sinks")
        continue
    latest = max(sinks, key=sinks.get)
    earliest = min(sinks, key=sinks.get)
    macros = {name: time for name, time in sinks.items() if name.rsplit("/", 1)[0] in macro_names}
    registers = [time for name, time in sinks.items() if name not in macros]
    skew = sinks[latest] - sinks[earliest]
    print(f"{clock}: {len(sinks)} sinks, insertion {sinks[earliest]:.3f} to {sinks[latest]:.3f} ns,"
          f" skew {skew:.3f} ns")
    print(f"{clock}: registers {min(registers):.3f} to {max(registers):.3f} ns")
    for name, time in sorted(macros.items()):
        print(f"{clock}: {name} {time:.3f} ns, {max(registers) - time:.3f} ns before the latest register")
    print(f"{clock}: latest {latest}, earliest {earliest}")
    if sinks[latest] > insertion_limit:
        failures.append(f"{clock} insertion {sinks[latest]:.3f} ns is over {insertion_limit} ns at {latest}")
    if skew > skew_limit:
        failures.append(f"{clock} skew {skew:.3f} ns is over {skew_limit} ns from {earliest} to {latest}")
    lines += [f"{clock} {name} {time:.4f}" for name, time in sorted(sinks.items())]

with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")

if failures:
    for failure in failures:
        print(f"check_clock: FAIL {failure}")
    sys.exit(1)
print(f"check_clock: pass, insertion within {insertion_limit} ns and skew within {skew_limit} ns")

#!/usr/bin/env python3
"""Hand-off SDC from the timer's write_sdc: our own title, and nothing a chip flow could not read."""
import argparse
import re
import sys

MODES = {"func": "functional mode at the 1.0 GHz grade", "func_1100": "functional mode at the 1.1 GHz grade",
         "shift": "scan shift mode"}
# the committed SDC and the core period of each hand-off mode
SOURCES = {"func": ("func", 1000), "func_1100": ("func", 909), "shift": ("shift", None)}

# standard SDC, as write_sdc emits it
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_input_transition", "set_timing_derate",
    "set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
MACHINE_PATH = re.compile(r"(^|[\s\"'={])/[A-Za-z]")


def statements(text):
    """Each command with its continuation lines joined, and its first line number."""
    joined, start = "", None
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        joined += line.rstrip("\\")
        if not line.endswith("\\"):
            yield start, joined
            joined, start = "", None
    if start is not None:
        yield start, joined


def problems(text):
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        if MACHINE_PATH.search(line):
            found.append(f"line {number}: a path of this machine: {line.strip()[:80]}")
    for number, statement in statements(text):
        bare = re.sub(r"\{[^{}]*\}", "{}", statement)
        command = bare.split()[0]
        if command not in COMMANDS:
            found.append(f"line {number}: {command} is no standard SDC command")
        for query in re.findall(r"\[\s*([A-Za-z_:]\w*)", bare):
            if query not in QUERIES:
                found.append(f"line {number}: {query} is no standard SDC query")
        if "$" in bare:
            found.append(f"line {number}: a Tcl variable")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="write_sdc's output")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--corner", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.written).read().splitlines()
    # write_sdc opens with a banner that names the command; our title replaces it
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    title = [
        f"# {args.level}, {MODES[args.mode]}, port budgets resolved at {args.corner} (ps, fF)",
        f"# Written by the timer from constraints/{args.level}.{SOURCES[args.mode][0]}.sdc"
        + (f" with CORE_PERIOD_PS={SOURCES[args.mode][1]}" if SOURCES[args.mode][1] else "") + " on the routed netlist and its",
        f"# {args.corner} parasitics, with the clocks propagated. Each budget counts from the clock",
        "# arrival at the register named by its -reference_pin.",
    ]
    text = "\n".join(title + lines) + "\n"

    found = problems(text)
    for problem in found[:20]:
        print(f"handoff_sdc: {args.output}: {problem}")
    if found:
        sys.exit(1)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()

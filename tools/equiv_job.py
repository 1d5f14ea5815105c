#!/usr/bin/env python3
"""Write an eqcheck job that proves in/net.v against the reference in/ref.v."""
import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        # The RTL leaves a few case defaults open (x in the reference), which
        # the netlist may fill with any value.
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(args.clock) > 1:
        # Glitches and crossings between the clocks are left to the crossing check.
        lines.append("control_rule: off")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

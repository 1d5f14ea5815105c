#!/usr/bin/env python3
"""Set a level's Liberty arcs beside its routed timing, and fail where the model is optimistic."""
import argparse
import os
import sys

# A model may be pessimistic. It may not promise a smaller setup or hold
# need, an earlier latest output or a later earliest output than the layout.
OPTIMISTIC = {"setup": -1, "hold": -1, "clock_to_output_max": -1, "clock_to_output_min": 1}
LABELS = {"setup": "setup", "hold": "hold", "clock_to_output_max": "clock to output, max",
          "clock_to_output_min": "clock to output, min"}


def read(path):
    values = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4:
            sys.exit(f"compare_arcs: {path}:{number}: unparsed line {line.strip()!r}")
        corner, port, kind, value = words
        values[(corner, port, kind)] = float(value)
    if not values:
        sys.exit(f"compare_arcs: {path} holds no arcs")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("files", nargs="+", help="routed_CORNER.txt and model_CORNER.txt")
    args = parser.parse_args()

    routed, model = {}, {}
    for path in args.files:
        kind = os.path.basename(path).split("_")[0]
        {"routed": routed, "model": model}[kind].update(read(path))
    if set(routed) != set(model):
        sys.exit(f"compare_arcs: the routed and model runs measured different arcs: {sorted(set(routed) ^ set(model))[:5]}")

    corners = sorted({key[0] for key in routed}, key=lambda corner: "SS TT FF".split().index(corner))
    arcs = []
    for corner, port, kind in routed:
        if (port, kind) not in arcs:
            arcs.append((port, kind))
    header = ["Port", "Arc"] + [f"{corner} {what}" for corner in corners for what in ("routed", "model", "diff")]
    rows, problems = [], []
    for port, kind in arcs:
        row = [port, LABELS[kind]]
        for corner in corners:
            layout, view = routed[(corner, port, kind)], model[(corner, port, kind)]
            difference = view - layout
            row += [f"{layout:.1f}", f"{view:.1f}", f"{difference:+.1f}"]
            if difference * OPTIMISTIC[kind] > args.tolerance:
                problems.append(f"{corner} {port} {LABELS[kind]}: model {view:.1f} ps against routed {layout:.1f} ps")
        rows.append(row)

    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(f"arcs: {args.level}, {len(arcs)} arcs at {' and '.join(corners)} (ps), model minus routed")
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    for problem in problems:
        print(f"  optimistic: {problem}")
    if problems:
        sys.exit(f"compare_arcs: {len(problems)} arcs where the model is optimistic by more than {args.tolerance} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power of a level by group (clock tree, hold cells, spare cells, SRAMs,
other logic), from the per-instance table of the sign-off command's power
check."""
import argparse
import collections
import sys


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "fmc_slice":
        return "partitions"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("clkbuf_", "clkload")) or cell.startswith("ICG"):
        return "clock tree"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True)
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power that the sign-off configuration states for each SRAM on top of its Liberty")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    totals = collections.Counter()
    rows = 0
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power: FAIL {args.table} has no instance table")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power: FAIL unread line in {args.table}: {line.strip()}")
            group = group_of(fields[0], fields[1])
            totals[group] += float(fields[column]) * 1000.0
            if group == "SRAMs":
                totals["SRAMs"] += args.macro_mw
            rows += 1
    if not rows:
        sys.exit(f"power: FAIL {args.table} is empty")
    order = ["clock tree", "hold cells", "spare cells", "other logic", "SRAMs"]
    print(f"power {args.label}: " + ", ".join(f"{group} {totals[group]:.2f} mW" for group in order)
          + f"; total {sum(totals.values()):.2f} mW over {rows} instances")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Count the cells of a flat netlist by kind and threshold voltage, hold them
to the level's planned size and the SLVT share, and print one line each."""
import argparse
import collections
import re
import sys

PLANNED = {"fmc_slice": 25000, "burrow_fmc": 15000}
SLVT_SHARE_MAX = 0.35
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    masters = collections.Counter()
    for master, _ in INSTANCE.findall(open(args.netlist).read()):
        if master not in KEYWORDS:
            masters[master] += 1
    if not masters:
        sys.exit(f"count_cells: no cells in {args.netlist}")

    kit_cells = {m: n for m, n in masters.items() if "_ASAP7_75t_" in m}
    other = {m: n for m, n in masters.items() if m not in kit_cells}
    cells = sum(kit_cells.values())
    slvt = sum(n for m, n in kit_cells.items() if m.endswith("_SL"))
    flops = sum(n for m, n in kit_cells.items() if re.match(r"(S?DFF|SDF|ASYNC|DFF)", m))
    gates = sum(n for m, n in kit_cells.items() if m.startswith("ICG"))
    planned = PLANNED.get(args.level)

    print(f"cells {cells}")
    if planned:
        print(f"cells_planned {planned} ({100.0 * cells / planned:.0f} %)")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"slvt_cells {slvt} ({100.0 * slvt / cells:.1f} %)")
    for master, count in sorted(other.items()):
        print(f"block {master} {count}")

    if slvt > SLVT_SHARE_MAX * cells:
        sys.exit(f"count_cells: SLVT share {100.0 * slvt / cells:.1f} % is over {100 * SLVT_SHARE_MAX:.0f} %")


if __name__ == "__main__":
    main()

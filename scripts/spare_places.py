#!/usr/bin/env python3
"""Place of every spare group in a routed DEF: the span of its cells' origins, in um."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not components:
        print("spare places: FAIL no units or COMPONENTS section in " + args.def_file)
        return 1
    scale = float(units.group(1))

    groups = {}
    pattern = re.compile(r"-\s+spare_(\d+)_(\w+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    for entry in components.group(1).split(";"):
        found = pattern.search(entry)
        if not found:
            continue
        number, role, cell, x, y = found.groups()
        groups.setdefault(int(number), []).append((role, cell, int(x) / scale, int(y) / scale))
    if not groups:
        print("spare places: FAIL no spare_NN_ROLE cell in " + args.def_file)
        return 1

    print("%-10s %5s %5s %9s %9s %9s %9s" % ("level", "group", "cells", "x from", "y from", "x to", "y to"))
    for number in sorted(groups):
        cells = groups[number]
        xs = [cell[2] for cell in cells]
        ys = [cell[3] for cell in cells]
        print("%-10s %5d %5d %9.3f %9.3f %9.3f %9.3f" % (args.label, number, len(cells), min(xs), min(ys), max(xs), max(ys)))
    print("spare places: %d groups, %d cells" % (len(groups), sum(len(cells) for cells in groups.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())

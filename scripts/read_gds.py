#!/usr/bin/env python3
"""Read a hand-off GDS back: its top cell, outline and every cell below it drawn, but the SRAMs."""
import argparse
import re
import sys

import klayout.db as db


def shapes_below(layout, cell):
    total = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        total += sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="abstract whose SIZE the outline must match")
    parser.add_argument("--blackbox", default="", help="cells that have no layout in the kit")
    parser.add_argument("--child", action="append", default=[], help="NAME=GDS: a block whose own layout must be merged whole")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"read_gds: top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(args.lef).read(), re.M)
    box = top.dbbox()
    if abs(box.width() - float(size.group(1))) > 0.001 or abs(box.height() - float(size.group(2))) > 0.001:
        problems.append(f"outline {box.width():.3f} x {box.height():.3f} um, the LEF says {size.group(1)} x {size.group(2)}")

    blackboxes = set(args.blackbox.split())
    empty, kept = [], []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            (kept if cell.name in blackboxes else empty).append(cell.name)
    if empty:
        problems.append(f"{len(empty)} cells without layout: {' '.join(sorted(empty)[:10])}")

    for child in args.child:
        name, path = child.split("=", 1)
        own = db.Layout()
        own.read(path)
        merged = layout.cell(name)
        if merged is None:
            problems.append(f"no cell {name}")
            continue
        expected, found = shapes_below(own, own.cell(name)), shapes_below(layout, merged)
        if expected != found:
            problems.append(f"{name} holds {found} shapes, its own GDS {expected}")
        else:
            print(f"read_gds: {name} merged whole, {found} shapes as in {path}")

    print(f"read_gds: {args.gds} top {args.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{len(list(top.called_cells()))} cells, {len(set(kept))} without layout in the kit ({' '.join(sorted(set(kept)))}), "
          f"{len(problems)} problems")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()

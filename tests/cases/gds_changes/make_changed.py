#!/usr/bin/env python3
"""A copy of a GDS with one known change, for compare_gds.py to find."""
import argparse
import re
import sys

import klayout.db as db

LOGIC_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("--move", type=float, nargs=2, metavar=("DX", "DY"),
                        help="move one logic cell of the top by DX, DY um (0.054 is one site, 0.270 one row)")
    parser.add_argument("--add", metavar="LAYER/DATATYPE", help="add one box on this layer to the top cell")
    args = parser.parse_args()
    if bool(args.move) == bool(args.add):
        sys.exit("make_changed: give exactly one of --move and --add")

    layout = db.Layout()
    layout.read(args.base)
    top = layout.top_cell()

    if args.move:
        # the logic cell nearest the lower left corner, so that the pick is repeatable
        candidates = [inst for inst in top.each_inst()
                      if LOGIC_CELL.search(inst.cell.name) and not PHYSICAL_CELL.match(inst.cell.name)]
        if not candidates:
            sys.exit(f"make_changed: no logic cell placed in {top.name}")
        inst = min(candidates, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x, inst.cell.name))
        before = inst.dcplx_trans.disp
        name = inst.property(1) or "unnamed"
        inst.transform(db.DTrans(args.move[0], args.move[1]))
        after = inst.dcplx_trans.disp
        print(f"make_changed: moved {name} ({inst.cell.name}) from {before.x:.3f}, {before.y:.3f} "
              f"to {after.x:.3f}, {after.y:.3f} um")

    if args.add:
        layer, datatype = (int(value) for value in args.add.split("/"))
        index = layout.layer(layer, datatype)

        # A box on top of a wire already drawn would change nothing, so the
        # first free spot along the diagonal is taken.
        outline = top.dbbox()
        for step in range(1, 1000):
            corner = outline.p1 + (outline.p2 - outline.p1) * (step / 1000.0)
            box = db.DBox(corner.x, corner.y, corner.x + 0.018, corner.y + 1.0)
            if top.begin_shapes_rec_overlapping(index, box.enlarged(0.1, 0.1)).at_end():
                break
        else:
            sys.exit(f"make_changed: no free spot on {layer}/{datatype}")
        top.shapes(index).insert(box)
        print(f"make_changed: added {box} um on {layer}/{datatype} in {top.name}")

    layout.write(args.out)
    print(f"make_changed: wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Placed cells of a routed level by kind: logic from synthesis, port
buffers, clock tree, setup and electrical repair, hold repair, spare cells
(spare_*, their tie cells included) and tie cells.
Taps, fill and decap cells, SRAMs and partitions are counted apart, as
sign-off's placed count leaves them out."""
import argparse
import collections
import re
import sys

from count_cells import INSTANCE, KEYWORDS

# first match wins: (kind, test on master, test on instance name)
KINDS = [
    ("fill", re.compile(r"^(FILLER|DECAP)"), None),
    ("spare cells", None, re.compile(r"^spare_\d+_")),
    ("taps", re.compile(r"^TAPCELL"), None),
    ("tie cells", re.compile(r"^TIE"), None),
    ("hold repair", None, re.compile(r"^hold")),
    ("clock tree", None, re.compile(r"^clkbuf_|^clkload")),
    ("port buffers", None, re.compile(r"^(input|output)\d+$")),
    ("setup and electrical repair", None, re.compile(r"^(rebuffer|load_slew|max_length|remap|split|clone|wire|gate_clone)\d*")),
]
ORDER = ["logic from synthesis", "port buffers", "clock tree", "setup and electrical repair", "hold repair",
         "spare cells", "tie cells"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = collections.Counter()
    for master, name in INSTANCE.findall(open(args.netlist).read()):
        if master in KEYWORDS:
            continue
        if "_ASAP7_75t_" not in master:
            counts["blocks and SRAMs"] += 1
            continue
        name = name.lstrip("\\")
        for kind, by_master, by_name in KINDS:
            if (by_master and by_master.match(master)) or (by_name and by_name.match(name)):
                counts[kind] += 1
                break
        else:
            counts["logic from synthesis"] += 1
    if not counts["logic from synthesis"]:
        sys.exit(f"kinds: FAIL no cells in {args.netlist}")
    placed = sum(counts[kind] for kind in ORDER)
    print(f"kinds {args.level}: placed {placed} " + ", ".join(f"{kind} {counts[kind]}" for kind in ORDER)
          + f"; not counted: taps {counts['taps']}, fill {counts['fill']}, blocks and SRAMs {counts['blocks and SRAMs']}")


if __name__ == "__main__":
    main()

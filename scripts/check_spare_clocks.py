#!/usr/bin/env python3
"""Spare flop clock window: every spare flop's arrival in the clock report
lies within its level's own register window (min to max of the registers'
row), at every level and corner the report holds. At the top the top's spare
flops are held to the top's own registers and the partitions' spare flops to
the partitions' registers.

Reads the clock report that make clock-report writes (clocks.rpt). A section
or row that is missing, or a table line that does not parse, fails.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^clocks (\w+) ([A-Z]{2}): ")
ROW = re.compile(r"^(\w+)\s+(.+?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
SKEW = re.compile(r"^(\w+)\s+skew, all registers\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
TITLE = re.compile(r"^clock\s+sinks\s+count\s+min \(ps\)\s+max \(ps\)\s+max-min$")

# spare group -> register group it is held to, at each level
PAIRS = {
    "fmc_slice": [("spare flops", "registers")],
    "burrow_fmc": [("spare flops", "registers"), ("partition spare flops", "partition registers")],
}


def parse(path):
    sections = {}
    current = None
    in_table = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                current = (header.group(1), header.group(2))
                if current in sections:
                    raise ValueError(f"line {number}: section {current} twice")
                sections[current] = {}
                in_table = False
                continue
            if current is None:
                continue
            if TITLE.match(line):
                in_table = True
                continue
            if not in_table:
                continue
            if line == "":
                in_table = False
                continue
            if SKEW.match(line):
                continue
            row = ROW.match(line)
            if not row:
                raise ValueError(f"line {number}: table line does not parse: {line!r}")
            clock, group, count, low, high, _ = row.groups()
            sections[current][(clock, group)] = (int(count), float(low), float(high))
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="clocks.rpt from make clock-report")
    parser.add_argument("--levels", nargs="+", default=["fmc_slice", "burrow_fmc"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    try:
        sections = parse(args.report)
    except (OSError, ValueError) as error:
        print(f"spare-clocks: FAIL {error}")
        return 1

    failed = False
    for level in args.levels:
        for corner in args.corners:
            rows = sections.get((level, corner))
            if rows is None:
                print(f"spare-clocks: FAIL no section for {level} {corner}")
                failed = True
                continue
            for spare_group, register_group in PAIRS[level]:
                spares = rows.get((args.clock, spare_group))
                registers = rows.get((args.clock, register_group))
                if spares is None or registers is None:
                    missing = spare_group if spares is None else register_group
                    print(f"spare-clocks: FAIL {level} {corner}: no row '{missing}' on {args.clock}")
                    failed = True
                    continue
                count, low, high = spares
                _, reg_low, reg_high = registers
                inside = low >= reg_low and high <= reg_high
                verdict = "pass" if inside else "FAIL"
                print(f"spare-clocks: {verdict} {level} {corner} {spare_group} ({count}) {low:.1f} to {high:.1f} ps, "
                      f"{register_group} {reg_low:.1f} to {reg_high:.1f} ps"
                      + ("" if inside else f" (early by {max(0.0, reg_low - low):.1f}, late by {max(0.0, high - reg_high):.1f})"))
                failed |= not inside
    print(f"spare-clocks: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

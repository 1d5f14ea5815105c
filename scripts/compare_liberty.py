#!/usr/bin/env python3
"""Timing arcs of two Liberty views of one block, pin by pin: for each pin
and timing type the largest table value, and how far it moved, by port group."""
import argparse
import collections
import re
import sys

PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)")
TYPE = re.compile(r"timing_type\s*:\s*\"?(\w+)\"?")


def arcs(path):
    text = open(path).read()
    found = {}
    pin_depth = None
    pin = None
    timing = None
    depth = 0
    block = []
    for line in text.splitlines(keepends=True):
        match = PIN.match(line)
        if match and pin is None:
            pin = match.group(1)
            pin_depth = depth
        if pin is not None:
            kind = TYPE.search(line)
            if kind:
                timing = kind.group(1)
            block.append(line)
            if ");" in line and timing and "values" in "".join(block):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", "".join(block).split("values", 1)[1])]
                if numbers:
                    key = (pin, timing)
                    found[key] = max(found.get(key, -1e9), max(numbers))
                block = []
            elif ");" in line:
                block = []
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
            timing = None
            block = []
    if not found:
        sys.exit(f"liberty: FAIL no timing arcs in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    old = arcs(args.old)
    new = arcs(args.new)
    if set(old) != set(new):
        missing = sorted(set(old) ^ set(new))[:5]
        sys.exit(f"liberty: FAIL {args.label} the views time different arcs, for example {missing}")
    groups = collections.defaultdict(list)
    for (pin, timing), value in old.items():
        group = re.sub(r"\[.*", "", pin)
        group = re.sub(r"_(data|be|tile|sector|slot|planes|state|status)$", "_*", group)
        groups[(group, timing)].append((new[(pin, timing)] - value, pin, value, new[(pin, timing)]))
    for (group, timing), moves in sorted(groups.items()):
        moves.sort()
        low, high = moves[0], moves[-1]
        print(f"liberty {args.label} {group} {timing}: {len(moves)} pins, moved {low[0]:+.1f} to {high[0]:+.1f} ps "
              f"(largest value {max(m[2] for m in moves):.1f} then, {max(m[3] for m in moves):.1f} now)")


if __name__ == "__main__":
    main()

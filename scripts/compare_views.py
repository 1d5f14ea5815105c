"""Two Liberty models (or latency files) of one level, value by value: the
same text apart from numbers, and every number within a tolerance (ps).
Prints the largest difference; exits 1 on any other difference, and on a
file that cannot be read."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        first = open(args.first).read().splitlines()
        second = open(args.second).read().splitlines()
    except OSError as error:
        print(f"compare_views: FAIL {args.label} cannot read: {error}")
        sys.exit(1)
    if not first or not second:
        print(f"compare_views: FAIL {args.label} an empty file")
        sys.exit(1)
    if len(first) != len(second):
        print(f"compare_views: FAIL {args.label} {len(first)} lines against {len(second)}")
        sys.exit(1)
    largest, where, count = 0.0, None, 0
    for number, (one, two) in enumerate(zip(first, second), 1):
        if NUMBER.sub("#", one) != NUMBER.sub("#", two):
            print(f"compare_views: FAIL {args.label} line {number} differs beyond its numbers: {one.strip()[:80]!r}")
            sys.exit(1)
        for a, b in zip(NUMBER.findall(one), NUMBER.findall(two)):
            count += 1
            gap = abs(float(a) - float(b))
            if gap > largest:
                largest, where = gap, number
    verdict = "pass" if largest <= args.tolerance else "FAIL"
    print(f"compare_views: {verdict} {args.label} {count} numbers, largest difference {largest:.5f}"
          + (f" at line {where}" if where else "") + f" (at most {args.tolerance})")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()

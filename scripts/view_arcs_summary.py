#!/usr/bin/env python3
"""Arcs of make view-arcs that differ from flat timing, summed up by port group, arc and corner."""

import argparse
import re
import sys


def port_group(port):
    if re.match(r"evict\d_ready$", port):
        return "evict*_ready"
    for prefix in ("evict", "fab_", "ring_in", "ring_out_ready", "ring_out", "scan_in", "scan_out"):
        if port.startswith(prefix):
            return {"evict": "evict*", "fab_": "fab_*", "ring_in": "ring_in*", "ring_out": "ring_out_*",
                    "scan_in": "scan_in*", "scan_out": "scan_out*"}.get(prefix, prefix)
    return port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="CORNER=report_CORNER.txt")
    args = parser.parse_args()

    groups = {}
    for item in args.reports:
        corner, _, path = item.partition("=")
        if not path:
            print("view arcs summary: FAIL give CORNER=FILE, not " + item)
            return 1
        rows = 0
        with open(path) as handle:
            header = handle.readline().split()
            if header[:3] != ["port", "clock", "arc"]:
                print("view arcs summary: FAIL %s has no header of port, clock, arc" % path)
                return 1
            for line in handle:
                fields = line.split()
                if len(fields) < 7:
                    print("view arcs summary: FAIL unparsed line in %s: %s" % (path, line.strip()))
                    return 1
                port, _, arc = fields[:3]
                difference = float(fields[6])
                key = (port_group(port), arc, corner)
                entry = groups.setdefault(key, [0, difference, difference])
                entry[0] += 1
                entry[1] = min(entry[1], difference)
                entry[2] = max(entry[2], difference)
                rows += 1
        print("view arcs summary: %s, %d values beyond 1 ps" % (path, rows))

    print("%-16s %-22s %-6s %6s %8s %8s" % ("ports", "arc", "corner", "values", "least", "most"))
    for key in sorted(groups):
        count, least, most = groups[key]
        print("%-16s %-22s %-6s %6d %+8.1f %+8.1f" % (key[0], key[1], key[2], count, least, most))
    return 0


if __name__ == "__main__":
    sys.exit(main())

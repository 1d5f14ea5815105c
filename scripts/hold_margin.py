#!/usr/bin/env python3
"""Hold slack of every endpoint as the layout tool times it against the
sign-off command's own timing of the same routed level, corner and mode, or,
with --flat-pins, the top's timing of each partition input on the
partition's model against flat timing through both netlists."""
import argparse
import os
import re
import sys

END_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")


def layout_slacks(path):
    slacks = {}
    unread = 0
    for line in open(path):
        line = line.rstrip()
        match = END_LINE.match(line)
        if match:
            name = match.group(1)
            slacks[name] = min(float(match.group(4)), slacks.get(name, 1e9))
        elif re.match(r"^\S+.*\(\S*(MET|VIOLATED)\)$", line):
            unread += 1
    if unread:
        sys.exit(f"margin: {unread} endpoint lines of {path} not read")
    return slacks


def signoff_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or fields[0] != "slack" or fields[1] != "min":
            continue
        name = fields[5]
        slacks[name] = min(float(fields[4]) * 1000.0, slacks.get(name, 1e9))
    return slacks


def percentile(values, share):
    ranked = sorted(values)
    return ranked[min(len(ranked) - 1, int(share * len(ranked)))]


def flat_pins(args, layout, signoff):
    groups = {}
    for line in open(args.flat_pins):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"margin: FAIL {args.label}: unread line in {args.flat_pins}: {line.strip()}")
        pin, flat = words[0], float(words[1])
        if pin not in signoff or pin not in layout:
            continue
        group = re.sub(r"\[.*", "", pin.split("/", 1)[1])
        groups.setdefault(group, []).append((layout[pin] - flat, signoff[pin] - flat, flat, pin))
    if not groups:
        sys.exit(f"margin: FAIL {args.label}: no partition pin of {args.flat_pins} is timed at the top")
    worst = max(max(entries) for entries in groups.values())
    for group, entries in sorted(groups.items()):
        entries.sort()
        print(f"margin {args.label} {group}: {len(entries)} pins, layout minus flat hold slack up to "
              f"{entries[-1][0]:+.1f} ps (sign-off's model minus flat up to {max(e[1] for e in entries):+.1f}), "
              f"least flat slack {min(e[2] for e in entries):+.1f}")
    print(f"margin {args.label}: partition pins, layout minus flat hold slack up to {worst[0]:+.1f} ps at {worst[3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True)
    parser.add_argument("--layout", required=True, help="the layout tool's endpoint report")
    parser.add_argument("--signoff", required=True, help="the sign-off command's timing facts (sta.tsv)")
    parser.add_argument("--near", type=float, default=30.0, help="sign-off slack (ps) under which an endpoint is near")
    parser.add_argument("--flat-pins", help="worst flat hold slack through each partition input (flat_timing.tcl)")
    args = parser.parse_args()
    for path in (args.layout, args.signoff, args.flat_pins):
        if path is not None and not os.path.isfile(path):
            sys.exit(f"margin: FAIL {args.label}: no file {path}")

    layout = layout_slacks(args.layout)
    signoff = signoff_slacks(args.signoff)
    if not layout or not signoff:
        sys.exit(f"margin: FAIL {args.label}: {len(layout)} layout and {len(signoff)} sign-off endpoints")
    if args.flat_pins:
        flat_pins(args, layout, signoff)
        return
    shared = sorted(set(layout) & set(signoff))
    if len(shared) < 0.9 * len(signoff):
        sys.exit(f"margin: FAIL {args.label}: only {len(shared)} of {len(signoff)} sign-off endpoints matched")

    # optimism of the layout tool: its slack less sign-off's
    gaps = [(layout[name] - signoff[name], name) for name in shared]
    near = [gap for gap in gaps if signoff[gap[1]] < args.near]
    worst = max(gaps)
    print(f"margin {args.label}: {len(shared)} endpoints, layout minus sign-off hold slack (ps): "
          f"worst {worst[0]:+.1f} at {worst[1]}, 99th percentile {percentile([g for g, _ in gaps], 0.99):+.1f}, "
          f"median {percentile([g for g, _ in gaps], 0.5):+.1f}")
    if near:
        worst_near = max(near)
        print(f"margin {args.label}: {len(near)} endpoints under {args.near:.0f} ps at sign-off: "
              f"worst {worst_near[0]:+.1f} at {worst_near[1]}, 99th percentile "
              f"{percentile([g for g, _ in near], 0.99):+.1f}")
    print(f"margin {args.label}: worst hold slack, layout {min(layout.values()):+.1f}, sign-off {min(signoff.values()):+.1f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold a hand-off SDC against the committed one, each timed on the same netlist, SPEF and corner."""
import argparse
import collections
import math
import re
import sys

from handoff_sdc import problems, statements

SUMMARY = re.compile(r"^read_netlist: \S+ \S+ at (\S+): setup (\S+) ps, hold (\S+) ps, tns \S+ ps, "
                     r"(\d+) endpoints, (\d+) unconstrained,")


def summary(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"sdc: cannot read {path}: {error}")
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            corner, setup, hold, endpoints, unconstrained = match.groups()
            return {"corner": corner, "setup": float(setup), "hold": float(hold),
                    "timed": int(endpoints) - int(unconstrained), "unconstrained": int(unconstrained)}
    sys.exit(f"sdc: no read_netlist figures in {path}")


def slack(word):
    """A port's slack in ps, or None where no constrained path runs through it."""
    try:
        value = float(word)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def port_slacks(path):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"sdc: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"sdc: {path}:{number}: unparsed line {line.strip()!r}")
        ports[words[0]] = (slack(words[1]), slack(words[2]))
    if not ports:
        sys.exit(f"sdc: {path} holds no ports")
    return ports


def apart(first, second, tolerance):
    if first is None or second is None:
        return first is not second
    return abs(first - second) > tolerance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the hand-off SDC")
    parser.add_argument("--handoff", nargs=3, required=True, metavar=("LOG", "PORTS", "WRITTEN"))
    parser.add_argument("--committed", nargs=3, required=True, metavar=("LOG", "PORTS", "WRITTEN"))
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    args = parser.parse_args()

    found = problems(open(args.sdc).read())
    ours, theirs = summary(args.handoff[0]), summary(args.committed[0])
    if ours["corner"] != theirs["corner"]:
        found.append(f"timed at {ours['corner']} against {theirs['corner']}")
    for name in ("setup", "hold"):
        if abs(ours[name] - theirs[name]) > args.tolerance:
            found.append(f"{name} slack {ours[name]:+.2f} ps against {theirs[name]:+.2f}")
    for name in ("timed", "unconstrained"):
        if ours[name] != theirs[name]:
            found.append(f"{ours[name]} {name} endpoints against {theirs[name]}")

    # A port whose budget went missing has no constrained path through it, or
    # another worst path, so every port's own slack is compared as well.
    our_ports, their_ports = port_slacks(args.handoff[1]), port_slacks(args.committed[1])
    if set(our_ports) != set(their_ports):
        found.append(f"ports differ: {' '.join(sorted(set(our_ports) ^ set(their_ports))[:5])}")
    differing = []
    for port in sorted(set(our_ports) & set(their_ports)):
        for side, name in enumerate(("setup", "hold")):
            if apart(our_ports[port][side], their_ports[port][side], args.tolerance):
                values = ["untimed" if value is None else f"{value:+.2f}" for value in (our_ports[port][side], their_ports[port][side])]
                differing.append(f"{port} {name} {values[0]} against {values[1]}")
    if differing:
        found.append(f"{len(differing)} port slacks apart, first {'; '.join(differing[:3])}")
    timed = [sum(1 for values in ports.values() if values != (None, None)) for ports in (our_ports, their_ports)]

    # Both sessions write the constraints back as the timer holds them, which
    # also shows a budget on a port that no timed path passes.
    held = [collections.Counter(statement for _, statement in statements(open(path).read()))
            for path in (args.handoff[2], args.committed[2])]
    apart_statements = sum(((held[0] - held[1]) + (held[1] - held[0])).values())
    if apart_statements:
        example = next(iter((held[0] - held[1]) + (held[1] - held[0])))
        found.append(f"{apart_statements} constraints held differently, such as {example[:120]}")

    print(f"sdc: {args.sdc.split('/')[-1]} at {ours['corner']}, hand-off / committed: "
          f"setup {ours['setup']:+.2f} / {theirs['setup']:+.2f} ps, hold {ours['hold']:+.2f} / {theirs['hold']:+.2f} ps, "
          f"{ours['timed']} / {theirs['timed']} endpoints timed, "
          f"{ours['unconstrained']} / {theirs['unconstrained']} unconstrained, "
          f"{timed[0]} / {timed[1]} ports timed, {apart_statements} constraints held differently, {len(found)} problems")
    for problem in found[:20]:
        print(f"problem: {problem}")
    if found:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold the hand-off DEF and database of a level against its routed database, by die area and counts."""
import argparse
import re
import sys

FIGURES = re.compile(r"^read_database: \S+: die (\S+) (\S+) (\S+) (\S+) um, (\d+) instances, (\d+) nets, (\d+) pins$")
NAMES = ("die", "instances", "nets", "pins")


def read(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"database: cannot read {path}: {error}")
    for line in lines:
        match = FIGURES.match(line)
        if match:
            words = match.groups()
            return {"die": tuple(float(word) for word in words[:4]),
                    **{name: int(word) for name, word in zip(NAMES[1:], words[4:])}}
    sys.exit(f"database: no figures in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True, help="log of the routed database's session")
    parser.add_argument("--def", dest="def_", required=True, help="log of the hand-off DEF's session")
    parser.add_argument("--odb", required=True, help="log of the hand-off database's session")
    args = parser.parse_args()

    source = read(args.source)
    differences = []
    for form, path in (("DEF", args.def_), ("odb", args.odb)):
        figures = read(path)
        for name in NAMES:
            if figures[name] != source[name]:
                differences.append(f"{form} {name} {figures[name]} against {source[name]}")

    die = source["die"]
    summary = (f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {source['instances']} instances, "
               f"{source['nets']} nets, {source['pins']} pins")
    if differences:
        print(f"database: {args.level} differs from the routed database ({summary}): {'; '.join(differences)}")
        sys.exit(1)
    print(f"database: {args.level} DEF and odb equal to the routed database: {summary}")


if __name__ == "__main__":
    main()

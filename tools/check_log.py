#!/usr/bin/env python3
"""Fail on a layout or synthesis log that shows a constraint matching nothing,
an SDC line that did not run, or an error message."""
import re
import sys

PATTERNS = [
    # laypnr (OpenSTA's messages): a name in the SDC that matches nothing
    (re.compile(r"\[WARNING STA-\d+\] .*\bnot found\b"), "constraint matches nothing"),
    # laypnr: any error
    (re.compile(r"^\[ERROR [A-Z]+-\d+\]"), "error"),
    # gatesyn: an SDC line that could not run, or a pattern without a match
    (re.compile(r"^Warning: \[SDC-\d+\]"), "constraint not applied"),
    (re.compile(r"^ERROR: \["), "error"),
]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_log.py LOG...")
    found = []
    for path in sys.argv[1:]:
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            sys.exit(f"check_log: cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            for pattern, kind in PATTERNS:
                if pattern.search(line):
                    found.append(f"{path}:{number}: {kind}: {line.strip()}")
    for line in found[:40]:
        print(line)
    if found:
        sys.exit(f"check_log: {len(found)} problem lines")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Fail on a read-back log with a warning or error that is not allowed, or without its closing line."""
import argparse
import re
import sys

MESSAGE = re.compile(r"^(\[(WARNING|ERROR|CRITICAL)\b|(Warning|Error)\b[ :\d])", re.I)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--allow", action="append", default=[], help="regular expression of a message that may stand")
    parser.add_argument("--require", action="append", default=[], help="regular expression of a line that must be there")
    args = parser.parse_args()

    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"check_messages: cannot read {args.log}: {error}")
    allowed = [re.compile(pattern) for pattern in args.allow]
    found, kept = [], 0
    for number, line in enumerate(lines, 1):
        if not MESSAGE.match(line):
            continue
        if any(pattern.search(line) for pattern in allowed):
            kept += 1
            continue
        found.append(f"{args.log}:{number}: {line.strip()}")
    missing = [pattern for pattern in args.require if not any(re.search(pattern, line) for line in lines)]

    for line in lines:
        if any(re.search(pattern, line) for pattern in args.require):
            print(line)
    print(f"messages: {len(found)} not allowed, {kept} allowed, in {args.log}")
    for line in found[:20]:
        print(f"  {line}")
    for pattern in missing:
        print(f"  no line matches {pattern}")
    if found or missing:
        sys.exit(1)


if __name__ == "__main__":
    main()

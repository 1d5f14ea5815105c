#!/usr/bin/env python3
"""Macro report of one level: the macro masters in its synthesized netlist,
its final (or placed) netlist and DEF, against the expected counts."""
import argparse
import collections
import pathlib
import re
import sys

WITHDRAWN = "fakeram7_2048x39"

# macro masters of each level, the partition being a hard block at the top
EXPECTED = {
    "fmc_slice": {"fakeram_256x64": 4},
    "burrow_fmc": {"fakeram_256x64": 8, "fmc_slice": 4},
}
HARD_BLOCKS = {"fmc_slice"}

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "function", "task"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


class Unreadable(Exception):
    pass


def netlist_masters(text, top, macros):
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1)
        modules[name] = [master for master, _ in INSTANCE.findall(match.group(2)) if master not in KEYWORDS]
    if top not in modules:
        raise Unreadable(f"no module {top}")

    # Submodules kept by synthesis are counted once per instance.
    def count(name, trail):
        if name in trail:
            raise Unreadable(f"module {name} instantiates itself")
        found = collections.Counter()
        for master in modules[name]:
            if master in macros:
                found[master] += 1
            elif master in modules:
                found.update(count(master, trail | {name}))
        return found

    return count(top, frozenset())


def def_masters(text, top, macros):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != top:
        raise Unreadable(f"DESIGN is not {top}")
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END COMPONENTS", text, re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable("no COMPONENTS section")
    components = DEF_COMPONENT.findall(text[start.end():end.start()])
    if len(components) != int(start.group(1)):
        raise Unreadable(f"COMPONENTS {start.group(1)} but {len(components)} read")
    return collections.Counter(master for _, master in components if master in macros)


def read_list(path):
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(EXPECTED))
    parser.add_argument("--kit", required=True, help="folder of the kit lists")
    parser.add_argument("--stage", choices=["final", "place"], default="final")
    parser.add_argument("build", help="build folder with one folder per level")
    args = parser.parse_args()

    level = args.level
    build = pathlib.Path(args.build)
    kit = pathlib.Path(args.kit)
    expected = EXPECTED[level]
    failures = []
    print(f"macro report {level}, {args.stage} stage")

    # kit lists as the set-up stage left them
    try:
        kit_macros = read_list(kit / "macros.list")
        kit_files = [line for name in ("macros.lef.list", "macros.lib.list") for line in read_list(kit / name)]
    except Unreadable as error:
        print(f"FAIL kit: {error}")
        return 1
    if not kit_macros:
        failures.append(f"kit: {kit / 'macros.list'} is empty")
    print(f"kit {kit / 'macros.list'}: {len(kit_macros)} macros, {' '.join(kit_macros)}")
    for master in expected:
        if master not in HARD_BLOCKS and master not in kit_macros:
            failures.append(f"kit: {master} is not listed")
    named = [line for line in kit_macros + kit_files if WITHDRAWN in line]
    for line in named:
        failures.append(f"kit: {line} names the withdrawn {WITHDRAWN}")
    print(f"kit {WITHDRAWN}: {'listed' if named else 'not listed'}")

    # netlists and DEF
    macros = set(kit_macros) | HARD_BLOCKS | {WITHDRAWN}
    if args.stage == "final":
        files = [build / level / "synth" / f"{level}.v", build / level / "final" / f"{level}.v",
                 build / level / "final" / f"{level}.def"]
    else:
        files = [build / level / "synth" / f"{level}.v", build / level / "place.v", build / level / "place.def"]
    columns = sorted(expected) + [WITHDRAWN]
    rows = [("expected", expected)]
    seen = collections.Counter()
    for path in files:
        label = str(path.relative_to(build)) if path.is_relative_to(build) else str(path)
        if not path.is_file():
            failures.append(f"{label}: missing")
            rows.append((label, None))
            continue
        text = path.read_text(errors="replace")
        try:
            if path.suffix == ".def":
                counts = def_masters(text, level, macros)
            else:
                counts = netlist_masters(text, level, macros)
        except Unreadable as error:
            failures.append(f"{label}: {error}")
            rows.append((label, None))
            continue
        rows.append((label, counts))
        seen.update(counts.keys())
        for master in sorted(set(counts) | set(expected)):
            if master != WITHDRAWN and counts.get(master, 0) != expected.get(master, 0):
                failures.append(f"{label}: {counts.get(master, 0)} x {master}, expected {expected.get(master, 0)}")
        mentions = len(re.findall(r"\b" + re.escape(WITHDRAWN) + r"\b", text))
        if mentions:
            failures.append(f"{label}: {mentions} mentions of the withdrawn {WITHDRAWN}")

    # table
    columns += sorted(set(seen) - set(columns))
    width = max(len(label) for label, _ in rows) + 2
    print()
    print("".ljust(width) + "".join(f"{name:>20}" for name in columns))
    for label, counts in rows:
        cells = ["unread" if counts is None else str(counts.get(name, 0)) for name in columns]
        print(label.ljust(width) + "".join(f"{cell:>20}" for cell in cells))
    print()

    for failure in failures:
        print(f"FAIL {failure}")
    summary = ", ".join(f"{count} x {master}" for master, count in sorted(expected.items()))
    if failures:
        print(f"macros {level}: FAIL ({len(failures)} of the above)")
        return 1
    print(f"macros {level}: pass, {len(files)} files with {summary}, no {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

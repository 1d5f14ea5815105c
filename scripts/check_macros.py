#!/usr/bin/env python3
"""Macro report: list the macros that each level's netlists and DEF files
instantiate, and fail if any of them names a withdrawn macro."""
import argparse
import collections
import pathlib
import re
import sys

WITHDRAWN = ["fakeram7_2048x39"]
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def masters_of(path):
    text = path.read_text(errors="replace")
    if path.suffix == ".def":
        start = text.find("COMPONENTS")
        end = text.find("END COMPONENTS", start)
        found = [master for _, master in DEF_COMPONENT.findall(text[start:end])] if start >= 0 else []
    else:
        found = [master for master, _ in VERILOG_INSTANCE.findall(text)]
    return collections.Counter(found), text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, help="folder with macros.list")
    parser.add_argument("build", help="build folder with one folder per level")
    args = parser.parse_args()

    macros = set(pathlib.Path(args.kit, "macros.list").read_text().split())
    if not macros:
        sys.exit("check_macros: the kit's macro list is empty")
    for name in WITHDRAWN:
        if name in macros:
            print(f"check_macros: the kit's macro list holds the withdrawn {name}")
            return 1

    build = pathlib.Path(args.build)
    levels = sorted(p for p in build.iterdir() if p.is_dir() and p.name != "kit")
    failures = 0
    checked = 0
    for level in levels:
        files = sorted(list(level.rglob("*.v")) + list(level.rglob("*.def")))
        files = [f for f in files if "stages" not in f.parts and "equiv" not in f.parts]
        if not files:
            continue
        print(f"level {level.name}")
        for path in files:
            counts, text = masters_of(path)
            checked += 1
            used = {m: n for m, n in counts.items() if m in macros or m in WITHDRAWN}
            listed = ", ".join(f"{m} x{n}" for m, n in sorted(used.items())) or "none"
            print(f"  {path.relative_to(build)}: {listed}")
            for name in WITHDRAWN:
                if re.search(r"\b" + re.escape(name) + r"\b", text):
                    print(f"  FAIL {path.relative_to(build)} names the withdrawn macro {name}")
                    failures += 1
    if checked == 0:
        sys.exit(f"check_macros: no netlist or DEF under {build}")
    if failures:
        sys.exit(f"check_macros: {failures} files name a withdrawn macro")
    print(f"check_macros: {checked} files, no withdrawn macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())

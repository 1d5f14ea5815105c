#!/usr/bin/env python3
"""Manifest of a hand-off: every file, where it came from and the check that read it back."""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "func_1100", "shift")
# the committed SDC and the core period of each hand-off mode
SOURCES = {"func": "func.sdc, CORE_PERIOD_PS=1000", "func_1100": "func.sdc, CORE_PERIOD_PS=909", "shift": "shift.sdc"}
SDC_CORNERS = ("SS", "FF")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def verdict(path):
    """The check's verdict and its first finding."""
    if not os.path.exists(path):
        return "MISSING", ""
    lines = open(path).read().splitlines()
    result = next((line.split(": ", 1)[1] for line in reversed(lines) if line.startswith("verdict: ")), "UNPARSED")
    finding = next((line for line in lines if not line.startswith(("verdict:", "messages:", "  "))), "")
    return result, finding


def stamp_differences(path):
    """Files named in a stage's stamp whose content has changed since."""
    if not os.path.exists(path):
        return None
    changed = []
    for line in open(path):
        words = line.split(None, 1)
        if len(words) != 2 or words[0] == "settings":
            continue
        name = words[1].strip()
        if not os.path.exists(name) or digest(name) != words[0]:
            changed.append(name)
    return changed


def sources(level, build):
    final = f"{build}/{level}/final/{level}"
    timed = [f"sdc_{mode}_{corner}" for mode in MODES for corner in SDC_CORNERS]
    files = {
        f"{level}.odb": (f"{final}.odb", "finish", ["database"]),
        f"{level}.def": (f"{final}.def", "finish", ["database"]),
        f"{level}.gds": (f"{final}.gds", "finish (GDS merge)", ["gds"]),
        f"{level}.lef": (f"{final}.odb", "views, SS session" + (", reserved tracks opened" if level == "burrow_fmc" else ""),
                         ["views_layout"] + (["tracks"] if level == "burrow_fmc" else [])),
        f"{level}.v": (f"{final}.v", "finish", timed + ["arcs"]),
        f"{level}.pg.v": (f"{final}.pg.v", "finish", ["netlist_pg"]),
    }
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = (f"{final}.odb, _{corner}.spef", f"views, {corner} session",
                                          ["views_layout", "views_timer"] + (["arcs"] if corner != "TT" else []))
        files[f"{level}_{corner}.spef"] = (f"{final}_{corner}.spef", "finish (extraction)",
                                           [name for name in timed if name.endswith(corner)] + (["arcs"] if corner != "TT" else []))
    for mode in MODES:
        for corner in SDC_CORNERS:
            files[f"{level}.{mode}.{corner}.sdc"] = (f"constraints/{level}.{SOURCES[mode]}", f"timer, {corner} session (write_sdc)",
                                                    [f"sdc_{mode}_{corner}"])
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    head = git("rev-parse", "HEAD")
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    out = [
        "Burrow-FMC hand-off manifest",
        f"written    {time.strftime('%Y-%m-%d %H:%M:%S %Z')}",
        f"commit     {head}",
        f"tree       {'clean' if not changes else f'{len(changes)} files differ from the commit: ' + ' '.join(line[3:] for line in changes[:10])}",
        "",
    ]
    failed = 0
    for level in args.levels.split():
        stamp = f"{args.build}/{level}/stamps/finish.sum"
        changed = stamp_differences(stamp)
        out.append(f"== {level}")
        out.append(f"database   {args.build}/{level}/final/{level}.odb, {time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(f'{args.build}/{level}/final/{level}.odb')))}")
        if changed is None:
            out.append("inputs     no finish stamp, so the database's inputs are unknown")
        elif changed:
            out.append(f"inputs     the finish stage's inputs differ from this tree in {len(changed)} files: {' '.join(changed)}")
        else:
            out.append("inputs     the finish stage's inputs match this tree")
        if level == "burrow_fmc":
            partition = {}
            for line in open(stamp) if os.path.exists(stamp) else []:
                words = line.split(None, 1)
                if len(words) == 2 and "/fmc_slice/views/" in words[1]:
                    partition[os.path.basename(words[1].strip())] = words[0]
            same = [name for name, value in partition.items()
                    if os.path.exists(f"{args.handoff}/fmc_slice/{name}") and digest(f"{args.handoff}/fmc_slice/{name}") == value]
            out.append(f"partition  the top was built on {len(partition)} partition views, {len(same)} of them equal to this hand-off's")

        checks = {}
        for name in sorted(os.listdir(f"{args.work}/{level}/checks")):
            if name.endswith(".txt"):
                checks[name[:-4]] = verdict(f"{args.work}/{level}/checks/{name}")
        out.append("")
        out.append(f"{'file':<26} {'bytes':>11}  {'sha256':<16}  {'stage':<38} {'source':<52} checks")
        spefs = {}
        listed = sources(level, args.build)
        for name in sorted(set(os.listdir(f"{args.handoff}/{level}")) - set(listed)):
            out.append(f"{name:<26} {'not listed':>11}")
            failed += 1
        for name, (source, stage, readers) in listed.items():
            path = f"{args.handoff}/{level}/{name}"
            if not os.path.exists(path):
                out.append(f"{name:<26} {'missing':>11}")
                failed += 1
                continue
            value = digest(path)
            if name.endswith(".spef"):
                spefs[name] = value
            names = [f"{reader} {checks.get(reader, ('MISSING', ''))[0]}" for reader in readers]
            if not readers and name.endswith(".spef"):
                twin = next((other for other, other_value in spefs.items() if other_value == value and other != name), None)
                names = [f"same content as {twin}" if twin else "none"]
            if name.endswith(".lib"):
                text = open(path).read(4000)
                corner = re.search(r"nom_voltage : ([\d.]+);", text), re.search(r"nom_temperature : ([-\d.]+);", text)
                if all(corner):
                    stage += f" ({corner[0].group(1)} V, {float(corner[1].group(1)):g} C)"
            out.append(f"{name:<26} {os.path.getsize(path):>11,}  {value[:16]}  {stage:<38} {source:<52} {', '.join(names)}")
        out.append("")
        out.append("checks")
        for name, (result, finding) in checks.items():
            out.append(f"  {name:<14} {result:<5} {finding}")
            if result != "pass":
                failed += 1
        out.append("")

    open(args.output, "w").write("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"manifest: {args.output}, {failed} failed or missing")


if __name__ == "__main__":
    main()

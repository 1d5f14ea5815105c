#!/usr/bin/env python3
"""Run the four-state reset bench on the top's RTL or on its netlists, and fail
if any valid or ready output is unknown after a reset."""
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import cell_masters, write_cell_models  # noqa: E402

BENCH = "tests/four_state/four_state_tb.sv"
BENCH_TOP = "four_state_tb"


def fail(message):
    sys.exit(f"four_state_sim.py: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlists, partitions first; none runs the RTL")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", default="tools/simulate.sh")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    gates = bool(args.netlist)
    if gates:
        masters = {}
        for path in args.netlist:
            if not os.path.isfile(path):
                fail(f"no netlist {path}")
            for master, has_pins in cell_masters(open(path).read()).items():
                masters[master] = masters.get(master, False) or has_pins
        kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
        sources = write_cell_models(masters, kit_dir, os.path.join(args.work, "cells.v")) + args.model + args.netlist
    else:
        design = json.load(open(args.design))
        models = [path for path in design["bench"]["files"] if path.startswith("tb/models/")]
        sources = args.model + models + design["files"]
    sources.append(BENCH)
    for path in sources:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as channel:
        channel.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

    command = [args.simulate] + (["--gates"] if gates else []) + ["--threads", str(args.threads), filelist, BENCH_TOP]
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    log = open(log_path).read()

    what = "netlist" if gates else "RTL"
    for line in re.findall(r"^.*(?:four-state:|after|in \w+ reset).*$", log, re.M)[:12]:
        print(f"four-state {what}: {line.strip()}")
    if status != 0 or not re.search(r"^FOUR STATE PASS$", log, re.M):
        tail = "\n".join(log.splitlines()[-8:])
        fail(f"{what}: failed (simulator exit {status}), see {log_path}\n{tail}")
    print(f"four-state {what} pass")


if __name__ == "__main__":
    main()

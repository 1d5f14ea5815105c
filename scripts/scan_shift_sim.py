#!/usr/bin/env python3
"""Shift a flush pattern through every scan chain of a level's netlist in a
four-state gate-level simulation, and check each chain's length and polarity."""
import argparse
import collections
import os
import random
import re
import subprocess
import sys

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
KIT_CELL = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.?)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) -> (\S+) flops (\d+)", re.M)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLUSH = [0, 0, 1, 1, 0, 0, 1, 1]


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as channel:
        return channel.read()


def module_text(netlist, name):
    match = re.search(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule", netlist, re.M | re.S)
    if not match:
        fail(f"no module {name} in the netlist")
    return match.group(0)


def module_ports(text):
    """Ports of a non-ANSI module as {name: (direction, width)}."""
    ports = {}
    for direction, msb, lsb, names in PORT.findall(text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def cell_masters(text):
    """Masters instantiated in a netlist, with whether any instance has pins."""
    masters = {}
    for master, _, first in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        masters[master] = masters.get(master, False) or first.strip() not in ("", ")")
    return masters


def kit_model_ports(kit_dir):
    """Ports of every module in the kit's behavioural models, in order, with directions."""
    models = {}
    for name in KIT_MODELS:
        text = read(os.path.join(kit_dir, name))
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            order = [port.strip() for port in match.group(2).split(",") if port.strip()]
            directions = {}
            for direction, _, _, names in PORT.findall(match.group(3)):
                for port in names.split(","):
                    directions[port.strip()] = direction
            models[match.group(1)] = [(port, directions.get(port, "input")) for port in order]
    return models


def write_cell_models(masters, kit_dir, path):
    """The kit models cover only the RVT cells. LVT and SLVT cells share their
    function, so each becomes a thin module around its RVT twin. A cell with no
    model and no pins anywhere (taps) becomes an empty module."""
    models = kit_model_ports(kit_dir)
    lines = ["`timescale 1ns/1ps"]
    missing = []
    for master, has_pins in sorted(masters.items()):
        match = KIT_CELL.match(master)
        if not match:
            continue
        twin = match.group(1) + "R"
        if twin not in models:
            if has_pins:
                missing.append(master)
            else:
                lines.append(f"module {master} ();\nendmodule")
            continue
        if master == twin:
            continue
        ports = models[twin]
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {twin} core ({connections});")
        lines.append("endmodule")
    if missing:
        fail(f"no kit model for {', '.join(missing)}")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return [os.path.join(kit_dir, name) for name in KIT_MODELS] + [path]


def run_simulation(command, threads, filelist, top, log_path):
    with open(log_path, "w") as log:
        status = subprocess.call([command, "--gates", "--threads", str(threads), filelist, top],
                                 stdout=log, stderr=subprocess.STDOUT)
    return status, read(log_path)


def chain_report(path):
    chains = [(int(k), start, end, int(flops)) for k, start, end, flops in CHAIN_LINE.findall(read(path))]
    if not chains:
        fail(f"no chain in {path}")
    return sorted(chains)


def expected_chains(args, netlist, partition_netlist):
    """{chain: (scan_in bit, scan_out bit, length)} from the chain reports,
    with each partition's chain counted once for every partition instance."""
    own = chain_report(args.chains)
    own_flops = sum(count for master, count in flop_masters(module_text(netlist, args.top)).items())
    if own_flops != sum(chain[3] for chain in own):
        fail(f"{args.top} has {own_flops} scan flops, its chain report {sum(c[3] for c in own)}")

    partition_length = {}
    partitions = 0
    if args.partition:
        report = chain_report(args.partition_chains)
        partition_flops = sum(flop_masters(module_text(partition_netlist, args.partition)).values())
        if partition_flops != sum(chain[3] for chain in report):
            fail(f"{args.partition} has {partition_flops} scan flops, its chain report {sum(c[3] for c in report)}")
        partition_length = {k: flops for k, _, _, flops in report}
        partitions = sum(1 for master, _, _ in INSTANCE.findall(module_text(netlist, args.top))
                         if master == args.partition)
        if partitions == 0:
            fail(f"no instance of {args.partition} in {args.top}")

    chains = {}
    for k, start, end, flops in own:
        length = flops
        if "/" in start:
            if k not in partition_length:
                fail(f"chain {k} starts in a partition that has no chain {k}")
            length += partitions * partition_length[k]
        chains[k] = length
    return chains


def flop_masters(text):
    """Scan flops by master. Spare flops (spare_*) stay off the chains until
    a metal change uses them, so they are left out."""
    counts = collections.Counter()
    for master, name, _ in INSTANCE.findall(text):
        if SCAN_FLOP.match(master) and not name.lstrip("\\").startswith("spare_"):
            counts[master] += 1
    return counts


def write_bench(path, stimulus_path, top, ports, chains, cycles, args):
    width = ports[args.scan_in][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, bits) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{bits - 1}:0] {name};")
    lines.append(f"  logic [{width - 1}:0] stimulus [1:{cycles}];")
    lines.append(f"  logic [{width - 1}:0] sampled [1:{cycles}];")
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(ports))
    lines.append(f"  {top} dut (\n    {connections}\n  );")
    lines.append("")

    lines.append("  // clocks, 100 MHz shift")
    lines.append("  initial begin")
    for clock in args.clock:
        lines.append(f"    {clock} = 0;")
    lines.append("    forever begin")
    lines.append("      #5;")
    for clock in args.clock:
        lines.append(f"      {clock} = ~{clock};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    lines.append("  // shift")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{stimulus_path}", stimulus);')
    for name, (direction, bits) in sorted(ports.items()):
        if direction != "input" or name in args.clock or name == args.scan_in:
            continue
        value = 1 if name in args.high else 0
        lines.append(f"    {name} = {bits}'d{value};")
    lines.append(f"    {args.scan_in} = stimulus[1];")
    lines.append(f"    for (int n = 1; n <= {cycles}; n++) begin")
    lines.append(f"      {args.scan_in} = stimulus[n];")
    lines.append(f"      @(posedge {args.clock[0]});")
    lines.append(f"      @(negedge {args.clock[0]});")
    lines.append(f"      sampled[n] = {args.scan_out};")
    lines.append("    end")
    lines.append("")

    lines.append("    // check each chain")
    lines.append("    begin")
    lines.append("      automatic int failures = 0;")
    for k, length in sorted(chains.items()):
        invert = length % 2
        lines.append("      begin")
        lines.append("        automatic int first_known = 0;")
        lines.append("        automatic int mismatches = 0;")
        lines.append(f"        for (int n = 1; n <= {cycles}; n++) begin")
        lines.append(f"          if (first_known == 0 && !$isunknown(sampled[n][{k}])) first_known = n;")
        lines.append(f"          if (n >= {length} && sampled[n][{k}] !== (stimulus[n - {length} + 1][{k}] ^ 1'b{invert}))")
        lines.append("            mismatches++;")
        lines.append("        end")
        lines.append(f'        $display("chain {k} length %0d expected {length} polarity {"inverted" if invert else "true"}'
                     f' mismatches %0d", first_known, mismatches);')
        lines.append(f"        if (first_known != {length} || mismatches != 0) failures++;")
        lines.append("      end")
    lines.append('      if (failures == 0) $display("SCAN PASS");')
    lines.append('      else $error("SCAN FAIL: %0d chains", failures);')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain report")
    parser.add_argument("--partition", help="hardened partition module inside the top")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[], help="input held at 1 in shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", default="tools/simulate.sh")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.clock:
        fail("no --clock given")
    if args.partition and not (args.partition_netlist and args.partition_chains):
        fail("--partition needs --partition-netlist and --partition-chains")

    netlist = read(args.netlist)
    partition_netlist = read(args.partition_netlist) if args.partition else ""
    ports = module_ports(module_text(netlist, args.top).split(");", 1)[1])
    for name in args.clock + args.high + [args.scan_in, args.scan_out]:
        if name not in ports:
            fail(f"{args.top} has no port {name}")

    chains = expected_chains(args, netlist, partition_netlist)
    if max(chains) >= ports[args.scan_out][1]:
        fail(f"chain {max(chains)} has no {args.scan_out} bit")
    cycles = max(chains.values()) + args.extra_cycles

    # stimulus: the flush pattern, then random bits
    os.makedirs(args.work, exist_ok=True)
    draw = random.Random(args.seed)
    width = ports[args.scan_in][1]
    stimulus_path = os.path.join(os.path.abspath(args.work), "stimulus.mem")
    with open(stimulus_path, "w") as channel:
        for n in range(cycles):
            bits = [FLUSH[n] if n < len(FLUSH) else draw.randint(0, 1) for _ in range(width)]
            channel.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    masters = cell_masters(netlist)
    for master, has_pins in cell_masters(partition_netlist).items():
        masters[master] = masters.get(master, False) or has_pins
    models = write_cell_models(masters, os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/verilog/stdcell"),
                               os.path.join(args.work, "cells.v"))
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, stimulus_path, args.top, ports, chains, cycles, args)
    filelist = os.path.join(args.work, "files.f")
    sources = models + args.model + ([args.partition_netlist] if args.partition else []) + [args.netlist, bench]
    with open(filelist, "w") as channel:
        channel.write("\n".join(os.path.abspath(source) for source in sources) + "\n")

    status, log = run_simulation(args.simulate, args.threads, filelist, "scan_shift_tb",
                                 os.path.join(args.work, "sim.log"))
    results = re.findall(r"^chain \d+ .*$", log, re.M)
    for line in results:
        print(f"scan {args.top} {line}")
    if status != 0 or len(results) != len(chains) or not re.search(r"^SCAN PASS$", log, re.M):
        tail = "\n".join(log.splitlines()[-10:])
        fail(f"{args.top}: scan shift failed (simulator exit {status}), see {args.work}/sim.log\n{tail}")
    print(f"scan {args.top} pass: {len(chains)} chains, {cycles} shift cycles")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare two DEFs of one routed design after a metal change: cells, pins
and supply wiring must be the same, and so must the connections and wires of
every net that the change does not name."""
import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def sections(path):
    """The COMPONENTS, PINS, SPECIALNETS and NETS sections, each as a list of
    its entries (text between '-' and ';')."""
    found = {}
    current = None
    entry = []
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if current is None:
                match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
                if match:
                    current = match.group(1)
                    found[current] = []
                continue
            if stripped.startswith("END " + current):
                current = None
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                found[current].append(" ".join(entry))
                entry = []
    return found


def net_name(entry):
    return entry.split()[1]


def wiring(entry):
    """Connections and wire elements of a net, independent of the order in
    which its paths are written."""
    tokens = TOKEN.findall(entry)
    connections = set()
    elements = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.add(" ".join(tokens[index + 1:close]))
        index = close + 1
    other = []
    layer = None
    point = None
    width = "default"
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            index += 2
            point = None
            width = "default"
            continue
        if token in ("TAPER",):
            width = "taper"
            index += 1
            continue
        if token == "TAPERRULE":
            width = tokens[index + 1]
            index += 2
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = values[0] if values[0] != "*" else point[0]
            y = values[1] if values[1] != "*" else point[1]
            extension = values[2] if len(values) > 2 else ""
            new = (x, y)
            if point is not None and new != point:
                ends = sorted([point, new])
                elements.append(("wire", layer, width, ends[0], ends[1], extension))
            elif point is None and extension:
                elements.append(("end", layer, new, extension))
            point = new
            index = close + 1
            continue
        if token == "RECT" and layer is not None:
            close = tokens.index(")", tokens.index(")", index + 2) + 1)
            box = tuple(t for t in tokens[index + 1:close + 1] if t not in "()")
            elements.append(("rect", layer, point, box))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            point = tuple(tokens[index + 2:close][:2])
            index = close + 1
            continue
        if token == "MASK":
            index += 2
            continue
        if layer is not None and point is not None and re.match(r"^[A-Za-z]", token) and token not in (
                "+", "SHAPE", "STYLE", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY"):
            elements.append(("via", token, point))
            index += 1
            continue
        if token == "+":
            layer = None if tokens[index + 1] not in ("ROUTED", "FIXED", "COVER") else layer
            other.append(tokens[index + 1])
        index += 1
    return connections, sorted(elements), tuple(sorted(other))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the base")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--changed", required=True, help="file with the names of the changed nets, one a line")
    arguments = parser.parse_args()

    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    before = sections(arguments.before)
    after = sections(arguments.after)
    faults = []

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if before.get(name) != after.get(name):
            left = set(before.get(name, []))
            right = set(after.get(name, []))
            faults.append(f"{name}: {len(left - right)} entries differ, first: {sorted(left - right)[:1]}")

    nets_before = {net_name(entry): entry for entry in before.get("NETS", [])}
    nets_after = {net_name(entry): entry for entry in after.get("NETS", [])}
    missing = sorted(name for name in nets_before if name not in nets_after)
    faults += [f"net {name} is gone" for name in missing]
    added = sorted(name for name in nets_after if name not in nets_before and name not in changed)
    faults += [f"net {name} is new and not named as changed" for name in added]

    kept = 0
    moved = []
    for name, entry in nets_before.items():
        if name in changed or name not in nets_after:
            continue
        if entry == nets_after[name] or wiring(entry) == wiring(nets_after[name]):
            kept += 1
        else:
            moved.append(name)
    faults += [f"net {name} has other connections or wires" for name in moved]

    named = len([name for name in changed if name in nets_after])
    for line in faults[:30]:
        print(f"wiring: {line}")
    if faults:
        print(f"wiring: FAIL, {len(faults)} faults, {kept} nets kept their wires, {named} changed nets")
        sys.exit(1)
    print(f"wiring: pass, {kept} unchanged nets have exactly their wires, "
          f"{named} changed nets, cells, pins and supply wiring unchanged")


if __name__ == "__main__":
    main()

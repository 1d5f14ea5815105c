#!/usr/bin/env python3
"""The outline, pin shapes and blockages of a block's abstract (LEF), written
as one line each, or held against such a listing."""
import argparse
import hashlib
import re
import sys


def abstract_lines(path):
    lines = []
    pins = {}
    blockages = {}
    pin = None
    layer = None
    in_obs = False
    macro = None
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                sys.exit(f"abstract: {path} holds more than one macro")
            macro = words[1]
        elif key == "SIZE":
            lines.append(f"size {words[1]} {words[3]}")
        elif key == "PIN":
            pin = words[1]
            pins[pin] = []
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = " ".join(f"{float(value):.3f}" for value in words[1:5])
            if pin is not None:
                pins[pin].append(f"{layer} {rect}")
            elif in_obs:
                blockages.setdefault(layer, []).append(rect)
            else:
                sys.exit(f"abstract: {path}: a RECT outside a pin or blockage: {raw.strip()}")
        elif key in ("POLYGON", "VIA"):
            sys.exit(f"abstract: {path}: {key} shapes are not read")
    if macro is None or not lines:
        sys.exit(f"abstract: {path} has no macro or no SIZE")
    lines.insert(0, f"macro {macro}")
    for name in sorted(pins):
        lines.append(f"pin {name} " + " ; ".join(sorted(pins[name])))
    # Blockages are long lists of tracks, so each layer is kept as a count
    # and a digest of its sorted rectangles.
    for name in sorted(blockages):
        shapes = sorted(blockages[name])
        digest = hashlib.sha256("\n".join(shapes).encode()).hexdigest()[:16]
        lines.append(f"blockage {name} {len(shapes)} {digest}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--reference", help="a listing to hold the LEF against")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    lines = abstract_lines(args.lef)
    if not args.reference:
        print("\n".join(lines))
        return

    reference = [line.rstrip("\n") for line in open(args.reference) if line.strip() and not line.startswith("#")]
    if not reference:
        sys.exit(f"abstract: FAIL {args.label} empty reference {args.reference}")
    now = {line.split(" ", 2)[0] + " " + line.split(" ", 2)[1]: line for line in lines}
    then = {line.split(" ", 2)[0] + " " + line.split(" ", 2)[1]: line for line in reference}
    differ = [key for key in sorted(set(now) | set(then)) if now.get(key) != then.get(key)]
    pins = sum(1 for key in then if key.startswith("pin "))
    for key in differ[:20]:
        print(f"abstract: {args.label} {key}: was {then.get(key, 'absent')!r}, now {now.get(key, 'absent')!r}")
    if differ:
        print(f"abstract: FAIL {args.label} {len(differ)} of {len(then)} items differ")
        sys.exit(1)
    print(f"abstract: pass {args.label} outline, {pins} pins and "
          f"{sum(1 for key in then if key.startswith('blockage '))} blockage layers as in {args.reference}")


if __name__ == "__main__":
    main()

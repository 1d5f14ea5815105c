#!/usr/bin/env python3
"""Top abstract for the chip: reserved tracks open on their layer, supply pins clear on theirs."""
import argparse
import re
import sys


def layer_rules(tech_path, layer):
    text = open(tech_path).read()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M)
    if not block:
        sys.exit(f"handoff_lef: no layer {layer} in {tech_path}")
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", block.group(1), re.M)
    spacing = re.search(r"^\s*SPACING ([\d.]+) ;", block.group(1), re.M)
    if not width or not spacing:
        sys.exit(f"handoff_lef: no WIDTH or SPACING for {layer} in {tech_path}")
    return float(width.group(1)), float(spacing.group(1))


def reserved_tracks(def_text, layer, every):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", def_text, re.M)
    if not tracks:
        sys.exit(f"handoff_lef: no {layer} tracks in the DEF")
    origin, count, step = (int(value) for value in tracks.groups())
    return units, [origin + index * step for index in range(0, count, every)]


def rect(x1, y1, x2, y2, units):
    return f"     RECT  {x1 / units:g} {y1 / units:g} {x2 / units:g} {y2 / units:g} ;"


def complement(pins, width, height):
    """Rectangles covering the outline outside the pin rectangles."""
    edges = sorted({0, width} | {x for box in pins for x in (box[0], box[2])})
    boxes = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in pins if box[0] <= left and box[2] >= right)
        bottom = 0
        for low, high in spans:
            if low > bottom:
                boxes.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < height:
            boxes.append((left, bottom, right, height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract from the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3)
    parser.add_argument("--pin-layer", default="M9")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    def_text = open(args.def_file).read()
    units, tracks = reserved_tracks(def_text, args.layer, args.every)
    wire, spacing = layer_rules(args.tech, args.layer)

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    width, height = (round(float(value) * units) for value in size.groups())

    # Every track of the layer but the reserved ones is closed. An opening
    # spans the wire and its spacing on both sides, and the obstruction carries
    # the layer's minimum width as its rule width, so that the router applies
    # minimum spacing to it rather than the wide-metal rule.
    half = round((wire / 2 + spacing) * units)
    closed = []
    left = 0
    for centre in tracks:
        if centre - half > left:
            closed.append((left, 0, centre - half, height))
        left = centre + half
    if left < width:
        closed.append((left, 0, width, height))
    track_obstruction = [f"    LAYER {args.layer} DESIGNRULEWIDTH {wire:g} ;"]
    track_obstruction += [rect(*box, units) for box in closed]

    # The supply pins' layer is closed everywhere but on the pins.
    pins = []
    for match in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", text, re.S | re.M):
        current = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == args.pin_layer:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                pins.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not pins:
        sys.exit(f"handoff_lef: no pin on {args.pin_layer} in {args.lef}")
    pin_obstruction = [f"    LAYER {args.pin_layer} ;"]
    pin_obstruction += [rect(*box, units) for box in complement(pins, width, height)]

    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstructions:
        sys.exit(f"handoff_lef: no OBS section in {args.lef}")
    lines = []
    skip = False
    for line in obstructions.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            skip = words[1] in (args.layer, args.pin_layer)
            if words[1] == args.layer:
                lines += track_obstruction
            elif words[1] == args.pin_layer:
                lines += pin_obstruction
        if not skip:
            lines.append(line)
    if not any(line.startswith(f"    LAYER {args.layer} ") for line in lines):
        sys.exit(f"handoff_lef: the abstract does not obstruct {args.layer}, so no track was opened")
    body = "\n".join(lines) + "\n"
    text = text[:obstructions.start(1)] + body + text[obstructions.end(1):]
    open(args.output, "w").write(text)
    print(f"handoff_lef: {len(tracks)} {args.layer} tracks open ({2 * half / units:g} um each), "
          f"{len(closed)} obstructions between them, {len(pin_obstruction) - 1} on {args.pin_layer} around {len(pins)} pin shapes")


if __name__ == "__main__":
    main()

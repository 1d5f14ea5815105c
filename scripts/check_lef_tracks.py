#!/usr/bin/env python3
"""Fail unless a top's abstract leaves open exactly the tracks that its routed DEF reserves."""
import argparse
import bisect
import re
import sys


def fail(message):
    sys.exit(f"check_lef_tracks: {message}")


def spacing_rule(tech_path, layer):
    """Minimum width and a function from an object's width to the spacing it needs."""
    text = open(tech_path).read()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M)
    if not block:
        fail(f"no layer {layer} in {tech_path}")
    body = block.group(1)
    width = float(re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M).group(1))
    rows = [(0.0, float(re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M).group(1)))]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n(.*?);", body, re.S)
    if table:
        # the longest parallel run applies, since a track runs the full height
        rows = [(float(row.split()[0]), float(row.split()[-1]))
                for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1))]

    def needed(object_width):
        return max(space for threshold, space in rows if object_width > threshold or threshold == 0.0)
    return width, needed


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", text, re.S | re.M):
        use = re.search(r"USE (\w+)", match.group(2))
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(match.group(1), {"use": use.group(1) if use else "SIGNAL", "boxes": []})
                pins[match.group(1)]["boxes"].append((layer, *sorted_box(words[1:5])))
    obstructions = []
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not section:
        fail(f"no OBS section in {path}")
    layer, rule_width = None, None
    for line in section.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            rule_width = float(words[3]) if len(words) > 3 and words[2] == "DESIGNRULEWIDTH" else None
        elif words[:1] == ["RECT"]:
            obstructions.append((layer, rule_width, *sorted_box(words[1:5])))
        elif words and words[0] != "END":
            fail(f"unparsed line in OBS of {path}: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def sorted_box(values):
    x1, y1, x2, y2 = (float(value) for value in values)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def covered_area(boxes, width, height):
    """Area of the union of the boxes, clipped to the outline."""
    edges = sorted({0.0, width} | {x for box in boxes for x in (box[0], box[2]) if 0 <= x <= width})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((max(box[1], 0.0), min(box[3], height)) for box in boxes if box[0] <= left and box[2] >= right)
        top = 0.0
        for low, high in spans:
            if high > top:
                area += (high - max(low, top)) * (right - left)
                top = high
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same level")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pin-layer", default="M9")
    parser.add_argument("--whole", default="M1 M2 M3 M4 M5 M6 M8", help="layers that must be obstructed whole")
    args = parser.parse_args()

    (width, height), pins, obstructions = read_lef(args.lef)
    def_text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
    die = [int(value) / units for value in die.groups()]
    problems = []
    if abs(die[2] - die[0] - width) > 1e-6 or abs(die[3] - die[1] - height) > 1e-6 or die[0] or die[1]:
        problems.append(f"LEF size {width} x {height} against DIEAREA {die}")
    outline = width * height

    # layers closed whole
    for layer in args.whole.split():
        boxes = [box[2:] for box in obstructions if box[0] == layer]
        if abs(covered_area(boxes, width, height) - outline) > 1e-6:
            problems.append(f"{layer} is not obstructed over the whole outline")

    # supply pins and their layer
    supply = [box[1:] for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
              for box in pin["boxes"] if box[0] == args.pin_layer]
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use and any(box[0] == args.pin_layer for box in pin["boxes"]) for pin in pins.values()):
            problems.append(f"no {use} pin on {args.pin_layer}")
    pin_obstructions = [box[2:] for box in obstructions if box[0] == args.pin_layer]
    overlap = (covered_area(pin_obstructions, width, height) + covered_area(supply, width, height)
               - covered_area(pin_obstructions + supply, width, height))
    if overlap > 1e-6:
        problems.append(f"{args.pin_layer} obstructions cover {overlap:.3f} um2 of the supply pins")
    if abs(covered_area(pin_obstructions + supply, width, height) - outline) > 1e-6:
        problems.append(f"{args.pin_layer} is open outside its pins")

    # tracks of the layer that a minimum-width wire can take over the full height
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {args.layer} ;", def_text, re.M)
    if not tracks:
        fail(f"no {args.layer} tracks in {args.def_file}")
    origin, count, step = (int(value) for value in tracks.groups())
    centres = [(origin + index * step) / units for index in range(count)]
    wire, needed = spacing_rule(args.tech, args.layer)
    keepouts = []
    for layer, rule_width, x1, y1, x2, y2 in obstructions:
        if layer != args.layer:
            continue
        margin = wire / 2 + needed(max(wire, rule_width if rule_width is not None else x2 - x1))
        keepouts.append((x1 - margin, x2 + margin))
    keepouts.sort()
    starts = [low for low, _ in keepouts]
    reach = []
    for _, high in keepouts:
        reach.append(max(high, reach[-1]) if reach else high)
    open_tracks = set()
    for index, centre in enumerate(centres):
        # closed when any keep-out to its left still reaches past the centre
        last = bisect.bisect_left(starts, centre - 1e-9) - 1
        if last < 0 or reach[last] <= centre + 1e-9:
            open_tracks.add(index)

    # tracks that the routed top reserves with a full-height blockage
    reserved = set()
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.S | re.M)
    if not blockages:
        fail(f"no BLOCKAGES in {args.def_file}")
    for match in re.finditer(rf"- LAYER {args.layer} RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
        x1, y1, x2, y2 = (int(value) / units for value in match.groups())
        if y1 > die[1] or y2 < die[3]:
            continue
        for index, centre in enumerate(centres):
            if x1 <= centre <= x2:
                reserved.add(index)
    if not reserved:
        fail(f"the routed DEF reserves no {args.layer} track")

    closed_reserved = sorted(reserved - open_tracks)
    open_unreserved = sorted(open_tracks - reserved)
    unobstructed = outline - covered_area([box[2:] for box in obstructions if box[0] == args.layer], width, height)
    allowed = len(reserved) * (wire + 2 * needed(wire)) * height
    print(f"lef tracks: {args.layer} {len(open_tracks)} of {count} tracks open in the LEF, "
          f"{len(reserved)} reserved in the routed DEF; {len(closed_reserved)} reserved but closed, "
          f"{len(open_unreserved)} open but not reserved")
    print(f"lef tracks: {args.layer} unobstructed {unobstructed:.1f} um2, at most {allowed:.1f} for the openings; "
          f"{len(supply)} supply pin shapes on {args.pin_layer}, whole: {args.whole}")
    if closed_reserved:
        problems.append(f"{len(closed_reserved)} reserved tracks closed, first at x "
                        f"{', '.join(f'{centres[index]:.3f}' for index in closed_reserved[:5])}")
    if open_unreserved:
        problems.append(f"{len(open_unreserved)} tracks open that the top routes on, first at x "
                        f"{', '.join(f'{centres[index]:.3f}' for index in open_unreserved[:5])}")
    if unobstructed > allowed + 1e-6:
        problems.append(f"{args.layer} has {unobstructed - allowed:.3f} um2 open outside the reserved tracks")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problems in {args.lef}")


if __name__ == "__main__":
    main()

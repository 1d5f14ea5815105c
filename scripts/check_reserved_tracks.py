#!/usr/bin/env python3
"""Fail on any signal or clock wire, via or patch of a routed DEF that covers a
reserved track: every third track of the layer, counted from the first."""
import argparse
import re
import sys


def read_lef_vias(paths, layer):
    """Via name -> (x_min, x_max) of its shape on the layer, in microns."""
    vias = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(0)
            current = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    current = words[1]
                elif words[:1] == ["RECT"] and current == layer:
                    x1, x2 = float(words[1]), float(words[3])
                    vias[name] = (min(x1, x2), max(x1, x2))
    return vias


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        sys.exit(f"check_reserved_tracks: no {name} section")
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def read_def_vias(text, layer, dbu):
    """Vias that the DEF defines itself, from their RECTs or their rule."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return vias
    for entry in match.group(1).split(";"):
        words = entry.split()
        if "-" not in words:
            continue
        name = words[words.index("-") + 1]
        for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if rect.group(1) == layer:
                x1, x2 = int(rect.group(2)) / dbu, int(rect.group(4)) / dbu
                vias[name] = (min(x1, x2), max(x1, x2))
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        if rule and size and layer in (rule.group(1), rule.group(3)):
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
            columns = int(rowcol.group(2)) if rowcol else 1
            cut, gap = int(size.group(1)), int(spacing.group(1)) if spacing else 0
            side = 0 if rule.group(1) == layer else 2
            extra = int(enclosure.group(side + 1)) if enclosure else 0
            half = (columns * cut + (columns - 1) * gap) / 2 + extra
            vias[name] = (-half / dbu, half / dbu)
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the vias")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3)
    parser.add_argument("--width", type=float, default=0.032, help="width of a reserved track's wire, um")
    args = parser.parse_args()

    text = open(args.def_file, errors="replace").read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {args.layer} ;", text, re.M)
    if not tracks:
        sys.exit(f"check_reserved_tracks: no {args.layer} tracks in {args.def_file}")
    origin, step = int(tracks.group(1)) / dbu, int(tracks.group(3)) / dbu
    count = int(tracks.group(2))
    reserved_pitch = step * args.every
    half_track = args.width / 2

    vias = read_lef_vias(args.lef, args.layer)
    vias.update(read_def_vias(text, args.layer, dbu))
    if not vias:
        sys.exit(f"check_reserved_tracks: no via with {args.layer} metal found; give --lef")

    def reserved_hits(x_min, x_max):
        """Reserved track index that the span covers, or None."""
        first = int((x_min - half_track - origin) // reserved_pitch)
        for index in (first, first + 1, first + 2):
            centre = origin + index * reserved_pitch
            if 0 <= index * args.every < count and x_min < centre + half_track and x_max > centre - half_track:
                return index * args.every
        return None

    width = args.width
    hits = []
    shapes = 0
    nets = section(text, "NETS")
    for entry in nets.split(";"):
        name_match = re.search(r"^\s*-\s+(\S+)", entry)
        if not name_match:
            continue
        net = name_match.group(1)
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        layer = None
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "+":
                layer = None
            if layer is None:
                index += 1
                continue
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0]) / dbu
                y = last[1] if values[1] == "*" else int(values[1]) / dbu
                if last is not None and layer == args.layer:
                    shapes += 1
                    span = (min(x, last[0]) - width / 2, max(x, last[0]) + width / 2)
                    track = reserved_hits(*span)
                    if track is not None:
                        hits.append(f"{net}: wire at x {x:.3f} on track {track}")
                last = (x, y)
                index = end + 1
                continue
            if word == "RECT":
                end = words.index(")", index + 1)
                values = [int(value) / dbu for value in words[index + 2:end]]
                if layer == args.layer and last is not None:
                    shapes += 1
                    track = reserved_hits(last[0] + min(values[0], values[2]), last[0] + max(values[0], values[2]))
                    if track is not None:
                        hits.append(f"{net}: patch at x {last[0]:.3f} on track {track}")
                index = end + 1
                continue
            if word in vias and last is not None:
                shapes += 1
                low, high = vias[word]
                track = reserved_hits(last[0] + low, last[0] + high)
                if track is not None:
                    hits.append(f"{net}: via {word} at x {last[0]:.3f} on track {track}")
            index += 1

    print(f"reserved tracks: {args.layer} every {args.every} of {count} from {origin:.3f} um, "
          f"{shapes} signal shapes checked, {len(hits)} on reserved tracks")
    for line in hits[:20]:
        print(f"  {line}")
    if shapes == 0:
        sys.exit(f"check_reserved_tracks: no {args.layer} signal shape found; is the DEF routed?")
    if hits:
        sys.exit(1)


if __name__ == "__main__":
    main()

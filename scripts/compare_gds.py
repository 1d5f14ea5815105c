#!/usr/bin/env python3
"""Two GDS files of one design, layer by layer over everything drawn below the top cell."""
import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"compare_gds: FAIL no KLayout Python module ({error})")

METAL_NAME = re.compile(r"^[MV]\d+$")


def fail(message):
    print(f"compare_gds: FAIL {message}")
    sys.exit(1)


def default_map_dir():
    for root in (os.environ.get("PLATFORM_DIR"), os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")):
        if root and os.path.isdir(os.path.join(root, "KLayout")):
            return os.path.join(root, "KLayout")
    return None


def layer_names(map_dir):
    """(layer, datatype) to name, from the .lyp and then the .lyt's LEF/DEF map."""
    names = {}
    if map_dir is None:
        return names
    for path in sorted(os.listdir(map_dir)):
        if not path.endswith(".lyp"):
            continue
        for entry in ElementTree.parse(os.path.join(map_dir, path)).iter("properties"):
            source = (entry.findtext("source") or "").strip()
            match = re.match(r"^(\d+)/(\d+)", source)
            if not match:
                continue
            # ASAP7's names repeat the layer and datatype around the name (1 / 0 well drawing 1/0@1)
            name = (entry.findtext("name") or "").replace(source, "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
            if name:
                names.setdefault((int(match.group(1)), int(match.group(2))), name)
    for path in sorted(os.listdir(map_dir)):
        if not path.endswith(".lyt"):
            continue
        for text in ElementTree.parse(os.path.join(map_dir, path)).iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
    return names


def allowed_layers(spec, names):
    """Layer names (M3: every datatype of M3) or layer/datatype pairs."""
    allowed = set()
    for token in re.split(r"[\s,]+", spec.strip()):
        if not token:
            continue
        match = re.match(r"^(\d+)/(\d+)$", token)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
            continue
        found = {key for key, name in names.items() if re.split(r"[\s.]", name)[0] == token}
        if not found:
            fail(f"allowed layer {token} is not in the layer map")
        allowed |= found
    return allowed


def read(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if not tops:
            fail(f"{path} has no top cell")
        if len(tops) > 1:
            fail(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}), give --top")
        top = tops[0]
    if top.is_empty():
        fail(f"{path}: top cell {top.name} is empty")
    return layout, top


def texts(layout, top, index):
    """Every label below the top as (string, x, y), flat."""
    found = collections.Counter()
    if not any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) for cell in layout.each_cell()):
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--top", help="top cell name, if a file holds more than one top cell")
    parser.add_argument("--layer-map", default=default_map_dir(),
                        help="folder of the platform's .lyp and .lyt (default $PLATFORM_DIR/KLayout)")
    parser.add_argument("--allow", help="layers that may differ, names (M3) or layer/datatype (30/0); "
                        "default every M and V layer of the layer map")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # layer map
    if args.layer_map and not os.path.isdir(args.layer_map):
        fail(f"no layer map folder {args.layer_map}")
    names = layer_names(args.layer_map)
    if args.allow:
        allowed = allowed_layers(args.allow, names)
    else:
        if not names:
            fail("no layer map to take the metal and via layers from, give --layer-map or --allow")
        allowed = {key for key, name in names.items() if METAL_NAME.match(re.split(r"[\s.]", name)[0])}
    if not allowed:
        fail("no allowed layers")

    # both layouts
    base, base_top = read(args.base, args.top)
    new, new_top = read(args.new, args.top)
    if base_top.name != new_top.name:
        fail(f"top cells differ: {base_top.name} in {args.base}, {new_top.name} in {args.new}")
    if abs(base.dbu - new.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} um and {new.dbu} um")
    print(f"compare_gds: base {args.base}, top {base_top.name}, {base.cells()} cells")
    print(f"compare_gds: new  {args.new}, top {new_top.name}, {new.cells()} cells")
    print(f"compare_gds: read in {time.time() - start:.1f} s")

    # every layer of either file
    layers = {}
    for layout, side in ((base, 0), (new, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # XOR of each layer
    store = db.DeepShapeStore()
    store.threads = args.threads
    dbu_area = base.dbu * base.dbu
    changed = []
    for key in sorted(layers):
        base_index, new_index = layers[key]
        regions = []
        labels = []
        for layout, top, index in ((base, base_top, base_index), (new, new_top, new_index)):
            if index is None:
                regions.append(db.Region())
                labels.append(collections.Counter())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
                # A region drops texts, so labels are compared on their own.
                labels.append(texts(layout, top, index))
        difference = regions[0] ^ regions[1]
        area = difference.area() * dbu_area
        polygons = difference.count()
        label_changes = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
        if polygons or label_changes:
            changed.append((key, area, polygons, label_changes, regions[0].count(), regions[1].count()))

    # report
    print(f"compare_gds: {len(layers)} layers compared, {args.threads} threads, "
          f"{time.time() - start:.1f} s, peak {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB")
    if changed:
        print(f"{'layer':<8} {'name':<16} {'XOR area um2':>14} {'polygons':>9} {'labels':>7} "
              f"{'shapes base':>12} {'shapes new':>12}  verdict")
    refused = []
    for key, area, polygons, label_changes, base_count, new_count in changed:
        layer = f"{key[0]}/{key[1]}"
        name = names.get(key, "")
        verdict = "allowed" if key in allowed else "NOT ALLOWED"
        if key not in allowed:
            refused.append(f"{layer} {name}".strip())
        print(f"{layer:<8} {name or '-':<16} {area:>14.6f} {polygons:>9} {label_changes:>7} "
              f"{base_count:>12} {new_count:>12}  {verdict}")
    if refused:
        fail(f"{len(refused)} {'layer' if len(refused) == 1 else 'layers'} outside the allowed ones "
             f"{'differs' if len(refused) == 1 else 'differ'}: {', '.join(refused)}")
    if changed:
        listed = ", ".join(f"{key[0]}/{key[1]} {names.get(key, '')}".strip() for key, *_ in changed)
        print(f"compare_gds: PASS {len(changed)} {'layer differs' if len(changed) == 1 else 'layers differ'}, "
              f"all of them allowed: {listed}")
    else:
        print("compare_gds: PASS no layer differs")


if __name__ == "__main__":
    main()

# Layout picture of a level for the README.
# klayout -zz -r flow/picture.py -rd def_=DEF -rd lefs="A B" -rd out=PNG [-rd width=PIXELS]
#
# The routed layout drawn as it is shows only a field of wires at README size,
# so the picture is redrawn from the DEF's placement: partitions (blue, with
# their names) and SRAMs (orange) as filled boxes, standard cells as grey boxes, and each signal
# pin as a red mark at the die edge, made large enough to see.
import os
import re

import pya

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
TURNED = {"E", "W", "FE", "FW"}

# macro sizes from the LEFs
sizes = {}
for path in lefs.split():  # noqa: F821 (set by -rd)
    for macro in re.split(r"^\s*MACRO\s+", open(path).read(), flags=re.M)[1:]:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro)
        if size:
            sizes[macro.split()[0]] = (float(size.group(1)), float(size.group(2)))

text = open(def_).read()  # noqa: F821
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x1, y1, x2, y2 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
die = pya.Box(x1, y1, x2, y2)


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"picture: no {name} in {def_}")  # noqa: F821
    return [entry for entry in match.group(1).split(";") if entry.strip().startswith("-")]


picture = pya.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("picture")
names = ["outline", "cells", "partition", "sram", "pins", "labels"]
layers = {name: picture.layer(number, 0) for number, name in enumerate(names, 1)}
canvas.shapes(layers["outline"]).insert(die)

# instances
placed = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
counts = {"cells": 0, "partition": 0, "sram": 0}
for entry in section("COMPONENTS"):
    fields = entry.split()
    master = fields[2]
    where = placed.search(entry)
    if not where or master not in sizes or PHYSICAL.match(master):
        continue
    x, y, orient = int(where.group(1)), int(where.group(2)), where.group(3)
    across, up = (round(size * units) for size in sizes[master])
    if orient in TURNED:
        across, up = up, across
    box = pya.Box(x, y, x + across, y + up)
    kind = "sram" if master.startswith("fakeram") else "partition" if master == "fmc_slice" else "cells"
    canvas.shapes(layers[kind]).insert(box)
    counts[kind] += 1
    if kind == "partition":
        label = pya.Text(fields[1], pya.Trans(box.center()))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        canvas.shapes(layers["labels"]).insert(label)

# pins
mark = max(die.width(), die.height()) // 120
rectangle = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
signal_pins = 0
for entry in section("PINS"):
    where = placed.search(entry)
    shape = rectangle.search(entry)
    if not where or not shape:
        continue
    x, y = int(where.group(1)), int(where.group(2))
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
        continue
    if y <= die.bottom + mark:
        box = pya.Box(x - mark // 4, die.bottom, x + mark // 4, die.bottom + mark)
    elif y >= die.top - mark:
        box = pya.Box(x - mark // 4, die.top - mark, x + mark // 4, die.top)
    elif x <= die.left + mark:
        box = pya.Box(die.left, y - mark // 4, die.left + mark, y + mark // 4)
    else:
        box = pya.Box(die.right - mark, y - mark // 4, die.right, y + mark // 4)
    canvas.shapes(layers["pins"]).insert(box)
    signal_pins += 1

# drawing
drawing = out + ".gds"  # noqa: F821
picture.write(drawing)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
text_size = min(die.width(), die.height()) / units / 12
view.set_config("default-text-size", str(text_size))
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.load_layout(drawing, 0)
styles = {
    "outline": ("#000000", "#ffffff"),
    "partition": ("#1f4e9a", "#b9cdee"),
    "cells": ("#8c8c8c", "#b4b4b4"),
    "sram": ("#b35900", "#f5b971"),
    "pins": ("#d00000", "#d00000"),
    "labels": ("#000000", "#000000"),
}
for name in ["outline", "partition", "cells", "sram", "pins", "labels"]:
    frame, fill = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{names.index(name) + 1}/0"
    properties.name = name
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

pixels_across = int(globals().get("width", 960))
pixels_up = max(160, round(pixels_across * die.height() / die.width()))
view.save_image(out, pixels_across, pixels_up)  # noqa: F821
os.remove(drawing)
print(f"picture: {out}, {pixels_across} x {pixels_up} px, {counts['cells']} cells, {counts['sram']} SRAMs, "  # noqa: F821
      f"{counts['partition']} partitions, {signal_pins} signal pins")

# GDS merge: the routed DEF with the kit's cell layouts, in KLayout.
# klayout -zz -r flow/gds.py -rd def=D -rd lyt=T -rd lefs="A B" -rd gds="C D"
#   -rd macros="NAME ..." -rd out=OUT
import sys

import pya

def_path = def_  # noqa: F821 (set by -rd)
lyt_path = lyt  # noqa: F821
lef_files = lefs.split()  # noqa: F821
cell_gds = gds.split()  # noqa: F821
macros = set(macros.split())  # noqa: F821
out_path = out  # noqa: F821

technology = pya.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
# Cells come as empty shells from the DEF and are filled from their GDS
# below, so no LEF geometry stands in for a missing layout.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

shells = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
# A cell that an earlier file has drawn keeps that drawing: the partition's
# GDS brings the kit's cells and vias again, and adding them would draw
# every shape of those cells twice. Empty shells from the DEF are filled.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds:
    layout.read(path, cell_options)

# The SRAMs have no layout in the kit and stay empty cells, which sign-off
# takes as black boxes. Every other cell must have drawn a layout.
blackboxes = {name for name in macros if name in shells and layout.cell(name).is_empty()}
empty = []
for cell in layout.each_cell():
    if cell.name in shells and cell.is_empty() and cell.name not in macros:
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells without layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Cells that the kit's GDS brings but the design doesn't use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

layout.write(out_path)
print(f"gds: {out_path}, top cell {top.name}, {len(used) - 1} cells, {len(blackboxes)} black boxes ({' '.join(sorted(blackboxes))})")

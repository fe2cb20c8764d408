# ---------------------------------------------------------------
# stream_gds.py  DEF to GDS with the cells' own layout
# ---------------------------------------------------------------
#
# Run as: klayout -b -r flow/stream_gds.py -rd tech=LYT -rd def=DEF
#   -rd lefs="LEF ..." -rd gds="GDS ..." -rd empty=REGEX -rd out=GDS

import os
import re
import sys

import pya

tech_file   = tech
def_file    = globals()["def"]
lef_files   = [os.path.abspath(path) for path in lefs.split()]
gds_files   = gds.split()
empty_cells = re.compile(empty) if empty else None
out_file    = out

# DEF with the kit's layer map; cells come in as LEF outlines and pins
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# Cell layouts: a GDS cell replaces the DEF's cell of its name, with its
# own hierarchy, so that a hardened block brings its cells and vias
# under their names. Cells of the GDS that the design does not use are
# dropped again.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.name != top.name:
        cell.prune_cell()

# Cells with no drawing at all stay empty, the others must be drawn
missing = []
emptied = []
for cell in layout.each_cell():
    if cell.name not in macros or cell.name in drawn:
        continue
    if empty_cells and empty_cells.fullmatch(cell.name):
        cell.clear()
        emptied.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    print("stream: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Pin shapes of the top cell also go on the drawn layer, so that the
# metal of every port is drawn, not only labelled.
PIN, DRAWN = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    drawn_layer = layout.layer(info.layer, DRAWN)
    top.shapes(drawn_layer).insert(top.shapes(index))

layout.write(out_file)
print("stream: %s, %d cells, empty: %s" % (out_file, layout.cells(), " ".join(sorted(emptied)) or "none"))

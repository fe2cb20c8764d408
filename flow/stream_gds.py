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

# Cells that the LEFs define; the DEF's own via cells stay as read
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# Cell layouts: each cell of the DEF takes the drawing of the GDS cell
# of its name, or stays empty where the cell has no drawing at all.
sources = {}
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        sources.setdefault(cell.name, (library, cell.cell_index()))

missing = []
emptied = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    if cell.name in sources:
        library, index = sources[cell.name]
        cell.clear()
        cell.copy_tree(library.cell(index))
    elif empty_cells and empty_cells.fullmatch(cell.name):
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
    drawn = layout.layer(info.layer, DRAWN)
    top.shapes(drawn).insert(top.shapes(index))

layout.write(out_file)
print("stream: %s, %d cells drawn, empty: %s" % (out_file, layout.cells(), " ".join(sorted(emptied)) or "none"))

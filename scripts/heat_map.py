# ---------------------------------------------------------------
# heat_map.py  Picture of a value map over a layout's outline
# ---------------------------------------------------------------

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Bin colours, coolest first
COLOURS = [0x2c7bb6, 0x66bd63, 0xd9ef8b, 0xfdae61, 0xf46d43, 0xa50026]
OUTLINE_COLOUR = 0x000000


def fail(message):
    print(f"heat_map: FAIL {message}")
    sys.exit(1)


def read_boxes(path):
    """Rows of x0, y0, x1, y1 and a value, in um."""
    boxes = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 5:
            fail(f"{path}: header {header} is not x0, y0, x1, y1, value")
        for number, row in enumerate(rows, start=2):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row)
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
            boxes.append((x0, y0, x1, y1, value))
    return boxes


def read_points(path, x_column, y_column, value_column, offset, scale):
    """Rows with a place and a value, named by their header."""
    points = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for name in (x_column, y_column, value_column):
            if rows.fieldnames is None or name not in rows.fieldnames:
                fail(f"{path}: no column {name} in {rows.fieldnames}")
        for number, row in enumerate(rows, start=2):
            try:
                points.append((float(row[x_column]), float(row[y_column]),
                               (float(row[value_column]) - offset) * scale))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
    return points


def read_macro_size(path):
    """Name and size of the first macro of a LEF."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not found:
        fail(f"{path}: no MACRO with a SIZE")
    return found.group(1), (float(found.group(2)), float(found.group(3)))


def read_outlines(path, masters):
    """Die polygon and the boxes of the named macros, from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    corners = [(float(x) / scale, float(y) / scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    placed = []
    for master in masters:
        pattern = rf"^\s*-\s+(\S+)\s+{re.escape(master)}\b.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
        for name, x, y, orient in re.findall(pattern, text, re.M):
            placed.append((master, float(x) / scale, float(y) / scale, orient))
    return corners, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", help="CSV of x0, y0, x1, y1, value")
    parser.add_argument("--points", help="CSV with a place and a value per row")
    parser.add_argument("--columns", default="x,y,value", help="point columns: x, y, value")
    parser.add_argument("--offset", type=float, default=0.0, help="subtracted from each point's value")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on each point's value after the offset")
    parser.add_argument("--mask-macros", action="store_true", help="leave out samples inside the macros")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", action="append", default=[], help="LEF of a macro whose outline is drawn")
    parser.add_argument("--tile", type=float, required=True, help="side of a picture cell, um")
    parser.add_argument("--statistic", choices=["max", "mean"], default="max")
    parser.add_argument("--bins", required=True, help="upper bounds of the bins but the last")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    bounds = [float(value) for value in arguments.bins.split(",")]
    if len(bounds) + 1 > len(COLOURS):
        fail(f"{len(bounds) + 1} bins, but {len(COLOURS)} colours")

    # Samples: each box counts at its centre
    if arguments.boxes:
        samples = [((x0 + x1) / 2, (y0 + y1) / 2, value)
                   for x0, y0, x1, y1, value in read_boxes(arguments.boxes)]
    elif arguments.points:
        x_column, y_column, value_column = arguments.columns.split(",")
        samples = read_points(arguments.points, x_column, y_column, value_column,
                              arguments.offset, arguments.scale)
    else:
        fail("neither --boxes nor --points")
    if not samples:
        fail("no samples")

    # Samples outside the die are left out, and with --mask-macros those
    # inside the macros too: a congestion map reads a macro's area and the
    # notch as fully used.
    sizes = dict(read_macro_size(path) for path in arguments.macro)
    corners, placed = read_outlines(arguments.def_file, list(sizes))
    die = db.DPolygon([db.DPoint(x, y) for x, y in corners])
    macro_boxes = []
    for master, x, y, orient in placed:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_boxes.append(db.DBox(x, y, x + width, y + height))

    def drawn(x, y):
        point = db.DPoint(x, y)
        if not die.inside(point):
            return False
        if not arguments.mask_macros:
            return True
        return not any(box.contains(point) for box in macro_boxes)

    # Picture cells
    cells = {}
    for x, y, value in samples:
        if not drawn(x, y):
            continue
        key = (int(x // arguments.tile), int(y // arguments.tile))
        cells.setdefault(key, []).append(value)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("MAP")
    bin_layers = [layout.layer(index + 1, 0) for index in range(len(bounds) + 1)]
    outline_layer = layout.layer(100, 0)
    counts = [0] * (len(bounds) + 1)
    for (column, row), values in cells.items():
        value = max(values) if arguments.statistic == "max" else sum(values) / len(values)
        index = sum(1 for bound in bounds if value > bound)
        counts[index] += 1
        box = db.DBox(column * arguments.tile, row * arguments.tile,
                      (column + 1) * arguments.tile, (row + 1) * arguments.tile)
        top.shapes(bin_layers[index]).insert(box)

    # Die and macro outlines
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(x, y) for x, y in corners + corners[:1]], 0.6))
    for box in macro_boxes:
        top.shapes(outline_layer).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                   db.DPoint(box.right, box.bottom), box.p1], 0.6))

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for index, layer in enumerate(bin_layers + [outline_layer]):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1 if index < len(bin_layers) else 100}/0@1"
        colour = COLOURS[index] if index < len(bin_layers) else OUTLINE_COLOUR
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    bounding = top.dbbox()
    height = int(arguments.width * bounding.height() / bounding.width())
    view.save_image(arguments.out, arguments.width, height)

    labels = []
    lower = None
    for index, bound in enumerate(bounds + [None]):
        span = f"<= {bound:g}" if lower is None else (f"> {lower:g}" if bound is None else f"{lower:g} to {bound:g}")
        labels.append(f"#{COLOURS[index]:06x} {span}: {counts[index]} cells")
        lower = bound
    print(f"heat_map: {arguments.out}, {len(samples)} samples in {len(cells)} cells of {arguments.tile:g} um")
    for label in labels:
        print(f"heat_map:   {label}")


if __name__ == "__main__":
    main()

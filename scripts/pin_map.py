#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_map.py  Pin tables of a routed level from its DEF
# ---------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict

# A pin's centre stands half its length inside the edge, more on the
# notch edges, whose pins are set back from the notch.
EDGE_TOLERANCE_UM = 0.5

# Interface groups, in the order of the tables
PORT_GROUPS = [
    (re.compile(r"^pcs(\d)_rx_"), "PCS receive"),
    (re.compile(r"^pcs(\d)_tx_"), "PCS transmit"),
    (re.compile(r"^xbi(\d)_"), "Crossbar ingress"),
    (re.compile(r"^xbe(\d)_"), "Crossbar egress"),
]
SHARED_GROUPS = [
    (re.compile(r"^clk$"), "Core clock ``clk``"),
    (re.compile(r"^rst_n$"), "Core reset ``rst_n``"),
    (re.compile(r"^scan_en$"), "Scan enable ``scan_en``"),
    (re.compile(r"^xbc_ret\["), "Crossbar returns ``xbc_ret``"),
    (re.compile(r"^rclk$"), "Register clock ``rclk``"),
    (re.compile(r"^rrst_n$"), "Register reset ``rrst_n``"),
    (re.compile(r"^reg_"), "Register port ``reg_*``"),
]
SCAN_BIT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
CHAINS_PER_PARTITION = 4
PARTITIONS = 8

# Rectangle corners under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def group_of(name):
    for rank, (pattern, title) in enumerate(PORT_GROUPS):
        match = pattern.match(name)
        if match:
            port = int(match.group(1))
            return (port, rank), f"{title}, port {port}"
    match = SCAN_BIT.match(name)
    if match:
        chain = int(match.group(2))
        if chain < PARTITIONS * CHAINS_PER_PARTITION:
            port = chain // CHAINS_PER_PARTITION
            return (port, len(PORT_GROUPS)), f"Scan chains, port {port}"
        return (PARTITIONS + len(SHARED_GROUPS), 0), "Scan chains of the top"
    for order, (pattern, title) in enumerate(SHARED_GROUPS):
        if pattern.match(name):
            return (PARTITIONS + order, 0), title
    raise DefError(f"pin {name} belongs to no interface group")


def read_def(path):
    units = None
    outline = None
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS "):
                pins = read_pins(handle)
                break
    if units is None or outline is None:
        raise DefError(f"{path}: no UNITS or DIEAREA before the pins")
    if not pins:
        raise DefError(f"{path}: no PINS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    scale = 1.0 / units
    outline = [(x * scale, y * scale) for x, y in outline]
    for pin in pins:
        pin["shapes"] = [(layer, [value * scale for value in box]) for layer, box in pin["shapes"]]
    return outline, pins


def read_pins(handle):
    pins = []
    text = []
    for line in handle:
        if line.startswith("END PINS"):
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            pins.append(parse_pin(" ".join(text)))
            text = []
    return pins


def parse_pin(text):
    name = re.match(r"\s*-\s+(\S+)", text).group(1)
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    ports = text.split("+ PORT")[1:] or [text]
    shapes = []
    for port in ports:
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not place:
            raise DefError(f"pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, *box in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            x0, y0, x1, y1 = (int(value) for value in box)
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        raise DefError(f"pin {name} has no shape")
    return {
        "name": name,
        "use": use.group(1) if use else "SIGNAL",
        "direction": direction.group(1) if direction else "",
        "shapes": shapes,
    }


def outline_edges(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    edges = []
    for index, (x0, y0) in enumerate(outline):
        x1, y1 = outline[(index + 1) % len(outline)]
        if y0 == y1:
            side = {bottom: "south", top: "north"}.get(y0, "notch, horizontal")
            edges.append({"name": f"{side}, y = {y0:g}", "axis": "x", "at": y0,
                          "low": min(x0, x1), "high": max(x0, x1)})
        elif x0 == x1:
            side = {left: "west", right: "east"}.get(x0, "notch, vertical")
            edges.append({"name": f"{side}, x = {x0:g}", "axis": "y", "at": x0,
                          "low": min(y0, y1), "high": max(y0, y1)})
        else:
            raise DefError(f"outline edge from ({x0}, {y0}) to ({x1}, {y1}) is not straight")
    return edges


def place_on_edge(pin, edges):
    boxes = [box for _, box in pin["shapes"]]
    center_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    center_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    best = None
    nearest = None
    for edge in edges:
        along, across = (center_x, center_y) if edge["axis"] == "x" else (center_y, center_x)
        distance = abs(across - edge["at"])
        if edge["low"] <= along <= edge["high"] and distance <= EDGE_TOLERANCE_UM:
            if best is None or distance < best[0]:
                best = (distance, edge, along)
        clamped = min(max(along, edge["low"]), edge["high"])
        gap = ((along - clamped) ** 2 + distance ** 2) ** 0.5
        if nearest is None or gap < nearest[0]:
            point = (clamped, edge["at"]) if edge["axis"] == "x" else (edge["at"], clamped)
            if clamped == along:
                place = edge["name"]
            else:
                place = f"corner ({point[0]:g}, {point[1]:g})"
            nearest = (gap, dict(edge, name=f"none, {gap:.3f} from the {place}"), along)
    if best is None:
        return None, nearest[1], nearest[2], center_x, center_y
    return best[1], best[1], best[2], center_x, center_y


def layer_list(layers):
    return ", ".join(sorted(layers, key=lambda name: (len(name), name)))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Pin tables of a routed level from its DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--layout", required=True, help="layout name for the tables' headers, such as 002c")
    parser.add_argument("--groups", required=True, help="summary by interface and edge (reStructuredText)")
    parser.add_argument("--supply", required=True, help="supply pins (reStructuredText)")
    parser.add_argument("--list", required=True, help="every signal pin (CSV)")
    parser.add_argument("--allow-off-edge", action="store_true",
                        help="mark pins that lie on no edge of the outline instead of failing")
    args = parser.parse_args()

    try:
        outline, pins = read_def(args.def_file)
        edges = outline_edges(outline)
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]

        # Signal pins by group and edge
        groups = defaultdict(lambda: {"count": 0, "layers": set(), "low": None, "high": None,
                                      "edge": None, "points": []})
        listed = []
        off_edge = []
        for pin in signals:
            order, title = group_of(pin["name"])
            edge, nearest, along, x, y = place_on_edge(pin, edges)
            if edge is None:
                off_edge.append(f"{pin['name']} at ({x:.3f}, {y:.3f}), {nearest['name']}")
                edge = dict(nearest, name="none, off the outline")
            key = (order, title, edge["name"])
            entry = groups[key]
            entry["count"] += 1
            entry["edge"] = edge
            entry["layers"].update(layer for layer, _ in pin["shapes"])
            entry["low"] = along if entry["low"] is None else min(entry["low"], along)
            entry["high"] = along if entry["high"] is None else max(entry["high"], along)
            entry["points"].append((x, y))
            listed.append((pin["name"], pin["direction"].lower(), edge["name"],
                           layer_list({layer for layer, _ in pin["shapes"]}), f"{x:.3f}", f"{y:.3f}"))
    except (DefError, OSError) as error:
        sys.exit(f"pin_map: {error}")

    for line in off_edge:
        print(f"pin_map: off the outline: {line}", file=sys.stderr)
    if off_edge and not args.allow_off_edge:
        sys.exit(f"pin_map: {len(off_edge)} pins lie on no edge of the outline")

    source = f"the routed DEF of layout {args.layout}"
    banner = f".. Generated by scripts/pin_map.py from {source}. Do not edit by hand.\n\n"
    note = ""
    if off_edge:
        note = f"{len(off_edge)} pins lie on no edge of the outline, and their edge reads none."

    rows = []
    for (order, title, _), entry in sorted(groups.items(), key=lambda item: (item[0][0], item[1]["low"])):
        axis = entry["edge"]["axis"]
        if entry["edge"]["name"].startswith("none"):
            span = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in sorted(entry["points"]))
        elif entry["count"] == 1:
            span = f"{axis} = {entry['low']:.3f}"
        else:
            span = f"{axis} = {entry['low']:.3f} to {entry['high']:.3f}"
        rows.append((title, str(entry["count"]), entry["edge"]["name"], layer_list(entry["layers"]), span))
    with open(args.groups, "w") as handle:
        handle.write(banner.replace("\n\n", f"\n.. {note}\n\n") if note else banner)
        handle.write(rst_table(("Pins", "Count", "Edge (um)", "Layers", "Pin centres along the edge (um)"), rows))

    supply_rows = []
    for pin in supplies:
        boxes = [box for _, box in pin["shapes"]]
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        across, along = ("x", "y") if vertical else ("y", "x")
        if not vertical:
            boxes = [(box[1], box[0], box[3], box[2]) for box in boxes]
        centres = sorted((box[0] + box[2]) / 2 for box in boxes)
        widths = {round(box[2] - box[0], 3) for box in boxes}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        spans = sorted({(round(box[1], 3), round(box[3], 3)) for box in boxes})
        supply_rows.append((pin["name"], layer_list({layer for layer, _ in pin["shapes"]}), str(len(boxes)),
                            ", ".join(f"{width:g}" for width in sorted(widths)),
                            ", ".join(f"{pitch:g}" for pitch in sorted(pitches)) or "-",
                            f"{across} = {centres[0]:.3f} to {centres[-1]:.3f}",
                            ", ".join(f"{along} = {low:.3f} to {high:.3f}" for low, high in spans)))
    with open(args.supply, "w") as handle:
        handle.write(banner)
        handle.write(rst_table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Strap centres (um)",
                                "Strap extents (um)"), supply_rows))

    with open(args.list, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/pin_map.py from {source}. Do not edit by hand.\n")
        if note:
            handle.write(f"# {note}\n")
        writer = csv.writer(handle)
        writer.writerow(("pin", "direction", "edge", "layer", "x_um", "y_um"))
        for row in sorted(listed, key=lambda row: natural_key(row[0])):
            writer.writerow(row)

    print(f"pin_map: {len(signals)} signal pins in {len(rows)} groups, {len(supplies)} supply pins")


if __name__ == "__main__":
    main()

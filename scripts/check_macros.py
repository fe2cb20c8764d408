#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_macros.py  Macro count and places of both levels
# ---------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

MACROS = {"fakeram_256x64": 8, "fakeregfile_64x64": 3}
WITHDRAWN = "fakeram_256x128"
PARTITION = "llr_port"
PARTITIONS = [f"u_port{index}" for index in range(8)]

# DEF orientation of each name that the floorplan script uses
DEF_ORIENTS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


# ---------------------------------------------------------------
# Readers
# ---------------------------------------------------------------

def read_lef(paths):
    """Macro sizes and the row site's width, in um."""
    sizes = {}
    site_width = None
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        site = re.search(r"^SITE asap7sc7p5t\s.*?SIZE ([\d.]+) BY", text, re.S | re.M)
        if site:
            site_width = float(site.group(1))
    return sizes, site_width


def read_def(path, want_nets=False):
    """Die, components and, if asked, the pins that each net joins."""
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    statement = []
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        die = numbers
                    elif words[0] == "COMPONENTS" or (words[0] == "NETS" and want_nets):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    components[statement[1]] = statement
                else:
                    pins = statement[:statement.index("+")] if "+" in statement else statement
                    nets[statement[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(pins))
                statement = []
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if units is None or die is None or not components:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    placed = {}
    for name, words in components.items():
        place = None
        for key in ("FIXED", "PLACED", "COVER"):
            if key in words:
                at = words.index(key)
                place = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5], key)
        placed[name] = (words[2], place)
    die = [value / units for value in die]
    return {"die": die, "components": placed, "nets": nets}


def read_settings(path, name):
    text = read_text(path)
    block = re.search(rf"^{name}\s*:=(.*?)(?<!\\)\n", text, re.S | re.M)
    if not block:
        raise Unreadable(f"{path}: no {name}")
    return dict(re.findall(r"\b([A-Z_]+)=(\S+)", block.group(1)))


def read_height_step(path):
    step = re.search(r"^set height_step\s+([\d.]+)", read_text(path), re.M)
    if not step:
        raise Unreadable(f"{path}: no height_step")
    return float(step.group(1))


# ---------------------------------------------------------------
# Planned places of the partition's macros
# ---------------------------------------------------------------

def snap(value, step):
    return math.floor(value / step + 1e-6) * step


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def planned_places(layout, sizes, site_width, settings, height_step):
    """Place and orientation of each macro, by the floorplan script's rule."""
    die_width = float(settings["PARTITION_WIDTH"])
    margin = float(settings["CORE_MARGIN"])
    channel = float(settings["REPLAY_CHANNEL"])
    die_height = max(layout["die"][1::2])
    margin_y = math.ceil(margin / height_step) * height_step
    core_left = margin
    core_bottom = margin_y
    core_width = die_width - 2 * margin
    core_height = die_height - 2 * margin_y
    ram_width, ram_height = sizes["fakeram_256x64"]
    rf_height = sizes["fakeregfile_64x64"][1]
    ram_pitch = math.ceil(ram_height / height_step) * height_step
    rf_pitch = math.ceil(rf_height / height_step) * height_step

    def of_master(master):
        found = [name for name, (cell, _) in layout["components"].items() if cell == master]
        return sorted(found, key=dictionary_key)

    planned = {}

    # Delay line from the north-west corner down
    y = core_bottom + snap(core_height - rf_height, height_step)
    for name in of_master("fakeregfile_64x64"):
        planned[name] = (core_left, y, "MY")
        y -= rf_pitch

    # Replay banks paired by their address net, VL 0 at the south. Repair
    # after the floorplan can put a buffer ahead of one half, so each net
    # is followed back through buffers to the net that both halves share.
    net_of_pin = {pin: net for net, pins in layout["nets"].items() for pin in pins}

    def shared_net(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = [cell for cell, pin in layout["nets"][net]
                      if pin == "Y" and layout["components"].get(cell, ("",))[0].startswith(("BUF", "HB"))]
            if len(driver) != 1 or (driver[0], "A") not in net_of_pin:
                return net
            net = net_of_pin[(driver[0], "A")]
        return net

    banks = {}
    for name in of_master("fakeram_256x64"):
        net = net_of_pin.get((name, "addr_in[0]"))
        banks.setdefault(shared_net(net) if net else f"unconnected {name}", []).append(name)
    east_x = core_left + snap(core_width - ram_width, site_width)
    west_x = east_x - site_width * math.ceil((channel + ram_width) / site_width)
    y = core_bottom
    for pair in sorted(banks.values(), key=lambda pair: dictionary_key(pair[0])):
        if len(pair) == 2:
            planned[pair[0]] = (west_x, y, "MY")
            planned[pair[1]] = (east_x, y, "R0")
        else:
            planned.update({name: None for name in pair})
        y += ram_pitch
    return planned


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

checked = []


def report(label, value, passed, faults):
    checked.append(label)
    print(f"{label:<52} {str(value):<36} {'PASS' if passed else 'FAIL'}")
    if not passed:
        faults.append(label)


def check_partition(def_path, lefs, settings_path, floorplan_path, faults):
    sizes, site_width = read_lef(lefs)
    for master in MACROS:
        if master not in sizes:
            raise Unreadable(f"no LEF view of {master} among {' '.join(lefs)}")
    if site_width is None:
        raise Unreadable("no LEF holds the site asap7sc7p5t")
    settings = read_settings(settings_path, "PORT_SETTINGS")
    height_step = read_height_step(floorplan_path)
    layout = read_def(def_path, want_nets=True)

    macros = {name: entry for name, entry in layout["components"].items()
              if entry[0] in MACROS or WITHDRAWN in entry[0]}
    for master, expected in MACROS.items():
        count = sum(1 for cell, _ in macros.values() if cell == master)
        report(f"partition DEF: {master}", f"{count} (expected {expected})", count == expected, faults)
    withdrawn = sorted(name for name, (cell, _) in macros.items() if WITHDRAWN in cell)
    report(f"partition DEF: {WITHDRAWN}", len(withdrawn), not withdrawn, faults)

    planned = planned_places(layout, sizes, site_width, settings, height_step)
    for name in sorted(macros, key=dictionary_key):
        cell, place = macros[name]
        plan = planned.get(name)
        if plan is None:
            report(f"  {name}", "no planned place", False, faults)
            continue
        x, y, orient = plan
        wanted = f"({x:.3f}, {y:.3f}) {DEF_ORIENTS[orient]}"
        if place is None:
            report(f"  {name}", f"unplaced, plan {wanted}", False, faults)
            continue
        found = f"({place[0]:.3f}, {place[1]:.3f}) {place[2]} {place[3]}"
        matches = (abs(place[0] - x) < 0.0005 and abs(place[1] - y) < 0.0005
                   and place[2] == DEF_ORIENTS[orient] and place[3] == "FIXED")
        report(f"  {name}", found if matches else f"{found}, plan {wanted} FIXED", matches, faults)


def check_tile(def_path, faults):
    layout = read_def(def_path)
    partitions = {name: place for name, (cell, place) in layout["components"].items() if cell == PARTITION}
    names = sorted(partitions, key=dictionary_key)
    report(f"tile DEF: {PARTITION} instances", len(names), len(names) == len(PARTITIONS), faults)
    report(f"tile DEF: named {PARTITIONS[0]} to {PARTITIONS[-1]}", " ".join(names) or "none",
           names == PARTITIONS, faults)
    withdrawn = [name for name, (cell, _) in layout["components"].items() if WITHDRAWN in cell]
    report(f"tile DEF: {WITHDRAWN}", len(withdrawn), not withdrawn, faults)
    return partitions


def check_gds(gds_path, partitions, faults):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"no klayout module in {sys.executable}: {error}")
    if not Path(gds_path).is_file():
        raise Unreadable(f"{gds_path}: no such file")
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise Unreadable(f"{gds_path}: {error}")
    tops = layout.top_cells()
    report("tile GDS: top cells", " ".join(cell.name for cell in tops), len(tops) == 1, faults)
    if len(tops) != 1:
        return
    top = tops[0]

    withdrawn = sorted(cell.name for cell in layout.each_cell() if WITHDRAWN in cell.name.lower())
    report(f"tile GDS: cells named {WITHDRAWN}*", " ".join(withdrawn) or "0", not withdrawn, faults)

    partition = layout.cell(PARTITION)
    if partition is None:
        report(f"tile GDS: cell {PARTITION}", "missing", False, faults)
        return
    partition_index = partition.cell_index()
    macro_cells = {layout.cell(name).cell_index(): name for name in MACROS if layout.cell(name)}

    # Macro references below one placed partition, through any depth
    def macros_below(cell_index):
        counts = dict.fromkeys(MACROS, 0)
        iterator = layout.cell(cell_index).begin_instances_rec()
        iterator.targets = list(macro_cells)
        while not iterator.at_end():
            target = iterator.inst_cell().cell_index()
            if target in macro_cells:
                counts[macro_cells[target]] += 1
            iterator.next()
        return counts

    per_partition = macros_below(partition_index)
    units = layout.dbu
    placements = []
    iterator = top.begin_instances_rec()
    iterator.targets = [partition_index]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == partition_index:
            trans = iterator.trans() * iterator.inst_trans()
            box = partition.bbox().transformed(trans)
            placements.append((box.left * units, box.bottom * units))
        iterator.next()
    report(f"tile GDS: {PARTITION} placements", len(placements), len(placements) == len(PARTITIONS), faults)

    # Each placement is named by the DEF partition whose corner it covers
    total = dict.fromkeys(MACROS, 0)
    for x, y in sorted(placements, key=lambda corner: (corner[1], corner[0])):
        names = [name for name, place in partitions.items()
                 if place and abs(place[0] - x) < 0.01 and abs(place[1] - y) < 0.01]
        label = names[0] if len(names) == 1 else f"at ({x:.3f}, {y:.3f})"
        figure = ", ".join(f"{per_partition[master]} {master}" for master in MACROS)
        report(f"tile GDS: under {label}", figure,
               len(names) == 1 and per_partition == MACROS, faults)
        for master in MACROS:
            total[master] += per_partition[master]
    expected = sum(MACROS.values()) * len(PARTITIONS)
    found = sum(total.values())
    report("tile GDS: macro references under the partitions", f"{found} (expected {expected})",
           found == expected, faults)
    anywhere = sum(macros_below(top.cell_index()).values())
    report("tile GDS: macro references in the whole tile", f"{anywhere} (expected {expected})",
           anywhere == expected, faults)


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the macros of the routed partition and tile.")
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--settings", default="flow/flow.mk")
    parser.add_argument("--floorplan", default="flow/llr_port/floorplan.tcl")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-gds", required=True)
    args = parser.parse_args()

    faults = []
    try:
        check_partition(args.port_def, args.lef, args.settings, args.floorplan, faults)
        partitions = check_tile(args.tile_def, faults)
        check_gds(args.tile_gds, partitions, faults)
    except Unreadable as error:
        print(f"check_macros: FAIL, input not read: {error}")
        return 2
    if faults:
        print(f"check_macros: FAIL in {len(faults)} of {len(checked)} checks")
    else:
        print(f"check_macros: PASS in {len(checked)} checks")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

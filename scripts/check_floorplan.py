#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py  Placed layout and flow settings against targets
# ---------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ---------------------------------------------------------------
# Readers
# ---------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_points = re.search(r"DIEAREA(.*?);", text).group(1)
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_points)]
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units,
                     (int(x) + int(count) * int(step)) / units))
    components = {}
    for words in def_section(text, "COMPONENTS"):
        name, master = words[1], words[2]
        placed = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                placed = (int(words[at + 2]) / units, int(words[at + 3]) / units,
                          words[at + 5], key)
        components[name] = (master, placed)
    pins = {}
    for words in def_section(text, "PINS"):
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
            pins[words[1]] = (int(words[at + 2]) / units, int(words[at + 3]) / units, layers)
    blockages = []
    for words in def_section(text, "BLOCKAGES"):
        numbers = [int(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
        density = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else 100.0
        blockages.append((numbers[:4], density))
    nets = {}
    for words in def_section(text, "NETS"):
        name = words[1]
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets[name] = members
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets}


def read_make_settings(path, level):
    name = {"llr_port": "PORT_SETTINGS", "llr_tile": "TILE_SETTINGS"}[level]
    block = re.search(rf"^{name}\s*:=(.*?)(?<!\\)\n", Path(path).read_text(), re.S | re.M).group(1)
    return dict(re.findall(r"\b([A-Z_]+)=(\S+)", block))


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

def box_of(component, sizes):
    master, (x, y, orient, _) = component
    width, height = sizes[master]
    if ORIENT_NAMES[orient] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_port(layout, sizes, blocks, settings, faults, final=False):
    die_x = max(x for x, _ in layout["die"])
    die_y = max(y for _, y in layout["die"])
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + 0.27)
    components = layout["components"]

    # Macros: eleven, of the two shapes, in their columns
    macros = {n: c for n, c in components.items() if c[0] in blocks or c[0] not in sizes}
    counts = {}
    for master, _ in macros.values():
        counts[master] = counts.get(master, 0) + 1
    if counts != {"fakeram_256x64": 8, "fakeregfile_64x64": 3}:
        faults.append(f"macros {counts}, expected 8 fakeram_256x64 and 3 fakeregfile_64x64")
    boxes = {}
    for name, component in macros.items():
        master, placed = component
        if placed is None or placed[3] != "FIXED":
            faults.append(f"macro {name} is not fixed")
            continue
        if master not in sizes:
            faults.append(f"macro {name} of {master}, a master without a view here")
            continue
        boxes[name] = box_of(component, sizes)
        orient = ORIENT_NAMES[placed[2]]
        box = boxes[name]
        if master == "fakeregfile_64x64":
            if orient != "MY" or abs(box[0] - core[0]) > 0.06:
                faults.append(f"delay line macro {name} at x {box[0]} in {orient}, "
                              "expected MY on the west core edge")
        elif master == "fakeram_256x64":
            if orient == "R0":
                if abs(box[2] - core[2]) > 0.06:
                    faults.append(f"replay macro {name} (R0) is not on the east core edge")
            elif orient == "MY":
                partners = [box_of(c, sizes)[0] - box[2] for c in macros.values()
                            if c[0] == master and c[1] and ORIENT_NAMES[c[1][2]] == "R0"
                            and abs(c[1][1] - box[1]) < 0.01]
                if len(partners) != 1 or not 11.0 <= partners[0] <= 12.5:
                    faults.append(f"replay macro {name} (MY) does not face a partner across "
                                  "a channel of about 12 um")
            else:
                faults.append(f"replay macro {name} in {orient}, expected R0 or MY")
        if box[0] < core[0] - 0.01 or box[2] > core[2] + 0.01 or box[1] < core[1] - 0.01 or box[3] > core[3] + 0.01:
            faults.append(f"macro {name} lies outside the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"macros {first} and {second} overlap")

    # Utilization over the core, taps included
    if final:
        print("final layout: utilization, keep-outs and chains are left to the target and scan scripts")
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                    if c[0] in sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * cell_area / core_area
    target = float(settings["CORE_UTILIZATION"])
    print(f"utilization {utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    if not final and (target != 50 or not target - 3 <= utilization <= target + 6):
        faults.append(f"utilization {utilization:.1f}%, target {target}% at start")

    # Keep-outs: no row within the halo of a macro, so that no cell can
    # land there at any stage, and room for hold buffers at their inputs
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    for x_low, y_low, x_high in layout["rows"]:
        for macro, box in boxes.items():
            if (x_low < box[2] + halo_x - 0.01 and box[0] - halo_x + 0.01 < x_high
                    and y_low < box[3] + halo_y - 0.01 and box[1] - halo_y + 0.01 < y_low + 0.27):
                faults.append(f"row at ({x_low}, {y_low}) lies in the keep-out of {macro}")
                break
    partial = [b for b in layout["blockages"] if b[1] <= 50]
    if not final and len(partial) < 2:
        faults.append("the hold buffer areas beside the macros have no density limit")

    # Pin sides
    sides = [("pcs_rx_", "bottom", 0, die_x / 2), ("pcs_tx_", "bottom", die_x / 2, die_x),
             ("xbi_", "top", 0, die_x / 2), ("xbe_", "top", die_x / 2, die_x),
             ("crd_", "top", 0, die_x), ("csr_", "top", 0, die_x), ("scan_", "top", 0, die_x),
             ("clk", "top", 0, die_x), ("rst_n", "top", 0, die_x)]
    for pin, (x, y, layers) in layout["pins"].items():
        if pin in ("VDD", "VSS"):
            if set(layers) != {"M6"}:
                faults.append(f"supply pin {pin} on {sorted(set(layers))}, expected M6")
            continue
        rule = next((s for s in sides if pin.startswith(s[0])), None)
        if rule is None:
            faults.append(f"pin {pin} has no side")
            continue
        edge_y = 0.0 if rule[1] == "bottom" else die_y
        if abs(y - edge_y) > 0.5 or not rule[2] <= x <= rule[3]:
            faults.append(f"pin {pin} at ({x}, {y}), expected on the {rule[1]} edge "
                          f"between {rule[2]:.1f} and {rule[3]:.1f}")
        if any(layer not in ("M4", "M5") for layer in layers):
            faults.append(f"pin {pin} on {layers}")

    # Scan chains: four, from scan_in[c] to scan_out[c] through every flop
    if not final:
        lengths = check_chains(layout, [f"scan_in[{c}]" for c in range(4)],
                               [f"scan_out[{c}]" for c in range(4)], faults)
        check_balance(lengths, faults)

    # Routing layers of the flow
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M6":
        faults.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to "
                      f"{settings.get('MAX_ROUTING_LAYER')}, expected M2 to M6")


def check_chains(layout, in_ports, out_ports, faults):
    components = layout["components"]
    flops = {n for n, c in components.items() if re.match(r"(SDF|DFF|DHL|DLL)", c[0])}
    plain = [n for n in flops if not components[n][0].startswith("SDF")]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    buffers = {n for n, c in components.items() if re.match(r"(BUF|INV|HB)", c[0])}
    scan_input_of = {}
    buffer_input_of = {}
    output_net = {}
    for net, members in layout["nets"].items():
        for owner, pin in members:
            if owner in flops and pin == "SI":
                scan_input_of.setdefault(net, []).append(owner)
            if owner in flops and pin == "QN":
                output_net[owner] = net
            if owner in buffers and pin == "A":
                buffer_input_of.setdefault(net, []).append(owner)
            if owner in buffers and pin == "Y":
                output_net[owner] = net
    port_net = {pin: net for net, members in layout["nets"].items()
                for owner, pin in members if owner == "PIN"}

    # Repair may put buffers or inverters on a chain: the chain goes on
    # to the scan inputs, or the end port, that they reach.
    def reach(net, end, depth=32):
        if net == end:
            return [], [end]
        found = list(scan_input_of.get(net, []))
        ends = []
        if depth > 0:
            for buffer in buffer_input_of.get(net, []):
                more, more_ends = reach(output_net.get(buffer), end, depth - 1)
                found += more
                ends += more_ends
        return found, ends

    visited = set()
    lengths = []
    for chain, (in_port, out_port) in enumerate(zip(in_ports, out_ports)):
        net = port_net.get(in_port)
        end = port_net.get(out_port)
        length = 0
        while True:
            loads, ends = reach(net, end)
            if ends and not loads:
                break
            if len(loads) != 1 or loads[0] in visited:
                faults.append(f"chain {chain} breaks after {length} flops")
                break
            visited.add(loads[0])
            length += 1
            net = output_net.get(loads[0])
        lengths.append(length)
    missing = len(flops) - len(visited)
    print(f"scan chains {lengths}, {missing} flops outside them")
    if missing:
        faults.append(f"{missing} flops are in no chain")
    return lengths


def check_balance(lengths, faults):
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains of one clock are unbalanced: {lengths}")


def check_tile(layout, sizes, blocks, settings, faults):
    die = layout["die"]
    components = layout["components"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        faults.append(f"outline {die} is not an L of six corners")
        return
    width, height = xs[2], ys[2]
    notch_x, notch_y = xs[1], ys[1]
    if (width, height) in die or (notch_x, notch_y) not in die:
        faults.append("the outline's notch is not at the north-east corner")
    print(f"tile {width:.3f} x {height:.3f} um, notch from ({notch_x:.3f}, {notch_y:.3f})")

    # Partitions: eight, six upright along the south edge, two flipped above
    partitions = {n: c for n, c in components.items() if c[0] in blocks or c[0] not in sizes}
    boxes = {}
    for name, component in sorted(partitions.items()):
        master, placed = component
        if master != "llr_port" or placed is None or placed[3] != "FIXED":
            faults.append(f"block {name} of {master} is not a fixed partition")
            continue
        boxes[name] = box_of(component, sizes)
    if sorted(boxes) != [f"u_port{p}" for p in range(8)]:
        faults.append(f"partitions {sorted(boxes)}, expected u_port0 to u_port7")
        return
    for port in range(8):
        orient = ORIENT_NAMES[partitions[f"u_port{port}"][1][2]]
        expected = "R0" if port < 6 else "MX"
        if orient != expected:
            faults.append(f"u_port{port} in {orient}, expected {expected}")
    south = sorted((boxes[f"u_port{p}"] for p in range(6)), key=lambda b: b[0])
    west = sorted((boxes[f"u_port{p}"] for p in (6, 7)), key=lambda b: b[0])
    # The south leg stands on the band of PCS buffers
    band = float(settings.get("PCS_BUFFER_BAND", 0)) + float(settings.get("CORE_MARGIN", 0))
    if any(abs(b[1] - south[0][1]) > 0.01 for b in south) or south[0][1] > band + 3.0:
        faults.append("ports 0 to 5 do not stand in one row on the south edge")
    if any(b[1] < south[0][3] for b in west) or any(b[2] > notch_x for b in west):
        faults.append("ports 6 and 7 do not stand in the west leg above the spine")
    for row in (south, west):
        for left, right in zip(row, row[1:]):
            gap = right[0] - left[2]
            if not 0 < gap <= 12.0:
                faults.append(f"channel of {gap:.3f} um between partitions, at most 12")
    spine = west[0][1] - south[0][3]
    print(f"spine {spine:.2f} um, channels {[round(r[0] - l[2], 3) for l, r in zip(south, south[1:])]}")
    if not 50 <= spine <= 70:
        faults.append(f"spine of {spine:.2f} um, about 60 planned")

    # Pin edges: PCS south and west, crossbar on the notch, register north
    for pin, (x, y, layers) in layout["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        match = re.match(r"(pcs|xbi|xbe)(\d)_", pin)
        scan_bit = re.fullmatch(r"scan_(in|out)\[(\d+)\]", pin)
        if scan_bit and int(scan_bit.group(2)) // 4 in (0, 1, 6, 7):
            good = x < 0.5 and south[0][3] <= y <= west[0][1]
            if not good:
                faults.append(f"pin {pin} at ({x}, {y}) is off its edge")
            continue
        if scan_bit and int(scan_bit.group(2)) < 32:
            match = re.match(r"(xb)(\d)", f"xb{int(scan_bit.group(2)) // 4}")
        if match and match.group(1) == "pcs":
            port = int(match.group(2))
            if port < 6:
                box = boxes[f"u_port{port}"]
                good = y < 0.5 and box[0] <= x <= box[2]
            else:
                good = x < 0.5 and y >= west[0][3]
        elif match:
            port = int(match.group(2))
            if port in (3, 4, 5):
                box = boxes[f"u_port{port}"]
                good = abs(y - notch_y) < 0.5 and max(box[0], notch_x) < x <= box[2]
            else:
                good = abs(x - notch_x) < 0.5 and y >= notch_y
        elif pin.startswith("xbc_") or pin in ("clk", "rst_n", "scan_en"):
            good = abs(x - notch_x) < 0.5 and y >= notch_y
        else:
            good = abs(y - height) < 0.5 and west[-1][2] <= x <= notch_x
        if not good:
            faults.append(f"pin {pin} at ({x}, {y}) is off its edge")

    # Partition chains pass through, buffers allowed; the top's own
    # chains are one clock each
    nets = layout["nets"]
    buffers = {n for n, c in components.items() if re.match(r"(BUF|INV|HB)", c[0])}
    net_of = {member: net for net, members in nets.items() for member in members}

    def through_buffers(net, in_pin, out_pin):
        seen = set(nets.get(net, []))
        for _ in range(32):
            step = [net_of.get((o, out_pin)) for o, p in nets.get(net, []) if o in buffers and p == in_pin]
            if len(step) != 1 or step[0] is None:
                break
            net = step[0]
            seen |= set(nets.get(net, []))
        return seen

    for port in range(8):
        for chain in range(4):
            bit = 4 * port + chain
            reached_in = through_buffers(net_of.get(("PIN", f"scan_in[{bit}]")), "A", "Y")
            reached_out = through_buffers(net_of.get(("PIN", f"scan_out[{bit}]")), "Y", "A")
            if (f"u_port{port}", f"scan_in[{chain}]") not in reached_in:
                faults.append(f"scan_in[{bit}] does not reach u_port{port}")
            if (f"u_port{port}", f"scan_out[{chain}]") not in reached_out:
                faults.append(f"scan_out[{bit}] does not come from u_port{port}")
    lengths = check_chains(layout, [f"scan_in[{b}]" for b in range(32, 37)],
                           [f"scan_out[{b}]" for b in range(32, 37)], faults)
    check_balance(lengths[:4], faults)

    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        faults.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to "
                      f"{settings.get('MAX_ROUTING_LAYER')}, expected M2 to M7")


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed layout against the floorplan targets.")
    parser.add_argument("--level", choices=["llr_port", "llr_tile"], required=True)
    parser.add_argument("--def", dest="def_file", help="default: the global placement of the level")
    parser.add_argument("--lef", nargs="+", help="default: the kit copy's cell and macro views")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit/asap7"))
    parser.add_argument("--settings", default="flow/flow.mk")
    parser.add_argument("--final", action="store_true",
                        help="a routed layout: outline, macros, partitions and pins only")
    args = parser.parse_args()
    if args.def_file is None:
        args.def_file = f"build/{args.level}/3_global_place.def"
    if args.lef is None:
        lef_dir = Path(args.kit) / "lef"
        args.lef = sorted(str(p) for p in lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
        args.lef += [str(lef_dir / "fakeram_256x64.lef"), str(lef_dir / "fakeregfile_64x64.lef")]
        if args.level == "llr_tile":
            args.lef.append("build/llr_port/llr_port.lef")

    try:
        sizes, blocks = read_lef_sizes(args.lef)
        layout = read_def(args.def_file)
        settings = read_make_settings(args.settings, args.level)
    except (OSError, AttributeError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2
    faults = []
    if args.level == "llr_port":
        check_port(layout, sizes, blocks, settings, faults, args.final)
    else:
        check_tile(layout, sizes, blocks, settings, faults)
    for fault in faults:
        print(f"FAIL {fault}")
    print("check_floorplan: " + ("FAIL" if faults else "PASS") + f" ({args.level})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

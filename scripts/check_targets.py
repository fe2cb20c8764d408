#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_targets.py  Layout targets that sign-off does not measure
# ---------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_shift import NetlistError, read_netlists  # noqa: E402

# Targets of the specification, sections "Floorplan" and "Sign-off structure"
SLVT_SHARE_MAX     = 28.0
CHANNEL_MAX_UM     = 12.0
START_UTILIZATION  = 50.0
UTILIZATION_SLACK  = 1.0
PARTITION_MACROS   = {"fakeram_256x64": 8, "fakeregfile_64x64": 3}
MACRO_SIZES_UM     = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_64x64": (8.36, 28.0)}
SIGNAL_LAYERS      = {"llr_port": ["M1", "M2", "M3", "M4", "M5", "M6"],
                      "llr_tile": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]}
POWER_LAYERS       = {"llr_port": ["M1", "M2", "M3", "M4", "M5", "M6"],
                      "llr_tile": ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]}
FEC_LATENCY_MAX    = 44
REPLAY_LATENCY_MAX = 5
WITHDRAWN          = "fakeram_256x128"
PARTITION          = "llr_port"
PARTITION_COPIES   = 8

PHYSICAL_ONLY      = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


# ---------------------------------------------------------------
# Readers
# ---------------------------------------------------------------

# Masters by name: width, height and class
def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"LEF {path} not found")
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            masters[name] = (float(size.group(1)), float(size.group(2)),
                             kind.group(1) if kind else "CORE")
    return masters


def read_def(path):
    if not Path(path).is_file():
        raise NetlistError(f"DEF {path} not found")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    outline = re.search(r"DIEAREA(.*?);", text)
    if not units or not outline:
        raise NetlistError(f"{path} has no units or outline")
    units = float(units.group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))]
    rows = [(int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise NetlistError(f"{path} has no components")
    components = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                placed = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
        components.append((words[1], words[2], placed))
    return die, rows, components, text


def box(component, masters):
    name, master, placed = component
    width, height, _ = masters[master]
    x, y, orient = placed
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Cell area of a netlist, through its hierarchy. Each flop counts at
# its scan twin's size, since layout makes every flop a scan flop.
def cell_area(modules, masters, top):
    area = 0.0
    for cell, _ in modules[top].instances.values():
        cell = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", cell)
        if cell in modules:
            area += cell_area(modules, masters, cell)
        elif cell not in masters:
            raise NetlistError(f"no LEF view for {cell}")
        elif not PHYSICAL_ONLY.match(cell):
            area += masters[cell][0] * masters[cell][1]
    return area


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

def check_slvt(components, masters, faults):
    cells = [master for _, master, _ in components
             if masters[master][2] == "CORE" and not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    print(f"targets: SLVT {slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_SHARE_MAX}%)")
    if not cells:
        faults.append("no standard cells in the layout")
    if share > SLVT_SHARE_MAX:
        faults.append(f"SLVT share {share:.1f}%, above {SLVT_SHARE_MAX}%")


def check_withdrawn(components, faults):
    withdrawn = [name for name, master, _ in components if master == WITHDRAWN]
    if withdrawn:
        faults.append(f"{len(withdrawn)} instances of the withdrawn {WITHDRAWN}: {withdrawn[:3]}")


def check_partition_macros(components, masters, faults):
    blocks = [(name, master, placed) for name, master, placed in components
              if masters.get(master, (0, 0, ""))[2].startswith("BLOCK")]
    counts = {}
    for _, master, _ in blocks:
        counts[master] = counts.get(master, 0) + 1
    total = sum(PARTITION_MACROS.values())
    print(f"targets: {len(blocks)} macros {dict(sorted(counts.items()))} "
          f"(exactly {total}: {PARTITION_MACROS})")
    if counts != PARTITION_MACROS:
        faults.append(f"macros {counts}, expected {PARTITION_MACROS}")
    unplaced = [name for name, _, placed in blocks if placed is None]
    if unplaced:
        faults.append(f"macros not placed: {unplaced}")


def check_utilization(die, rows, components, masters, synth, faults):
    if len(die) != 2:
        faults.append(f"partition outline of {len(die)} points, not a rectangle")
    if not rows:
        faults.append("no rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + rows_height(rows, masters))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = sum(masters[master][0] * masters[master][1] for _, master, _ in components
                 if master in masters and not PHYSICAL_ONLY.match(master))
    print(f"targets: utilization {100 * placed / core_area:.1f}% now, core "
          f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    if synth:
        modules = read_netlists([synth])
        start = 100 * cell_area(modules, masters, PARTITION) / core_area
        print(f"targets: utilization {start:.1f}% at start (synthesized cells and macros, "
              f"target {START_UTILIZATION}%)")
        if abs(start - START_UTILIZATION) > UTILIZATION_SLACK:
            faults.append(f"starting utilization {start:.1f}%, target {START_UTILIZATION}%")


# Row height: that of the single-height cells
def rows_height(rows, masters):
    heights = [size[1] for size in masters.values() if size[2] == "CORE"]
    if not heights:
        raise NetlistError("no row height from the cell views")
    return min(heights)


def check_channels(components, masters, faults):
    partitions = [c for c in components if c[1] == PARTITION]
    print(f"targets: {len(partitions)} partitions (exactly {PARTITION_COPIES})")
    if len(partitions) != PARTITION_COPIES:
        faults.append(f"{len(partitions)} partitions, expected {PARTITION_COPIES}")
    unplaced = [name for name, _, placed in partitions if placed is None]
    if unplaced:
        faults.append(f"partitions not placed: {unplaced}")
        return
    boxes = {component[0]: box(component, masters) for component in partitions}

    # Neighbours in a row: overlapping in y, nearest to the east
    for name, low in sorted(boxes.items()):
        east = [(other, high) for other, high in boxes.items()
                if other != name and high[0] >= low[0] and min(low[3], high[3]) > max(low[1], high[1])]
        for other, high in boxes.items():
            if other != name and min(low[2], high[2]) > max(low[0], high[0]) \
                    and min(low[3], high[3]) > max(low[1], high[1]):
                faults.append(f"partitions {name} and {other} overlap")
        if not east:
            continue
        other, high = min(east, key=lambda item: item[1][0])
        gap = high[0] - low[2]
        print(f"targets: channel {name} | {other} {gap:.3f} um (at most {CHANNEL_MAX_UM})")
        if gap > CHANNEL_MAX_UM + 1e-6:
            faults.append(f"channel of {gap:.3f} um between {name} and {other}")


# Layers that carry routing, by section: signal nets and special nets
def routing_layers(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        raise NetlistError(f"the DEF has no {section} section")
    return sorted(set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", body.group(1))))


def check_layers(level, text, faults):
    for section, allowed in (("NETS", SIGNAL_LAYERS[level]), ("SPECIALNETS", POWER_LAYERS[level])):
        used = routing_layers(text, section)
        print(f"targets: {section.lower()} routed on {' '.join(used) or 'no layer'} "
              f"(allowed {allowed[0]} to {allowed[-1]})")
        if not used:
            faults.append(f"no routing in {section}")
        extra = [layer for layer in used if layer not in allowed]
        if extra:
            faults.append(f"{section} routed on {extra}, outside {allowed[0]} to {allowed[-1]}")


def check_macro_shapes(components, masters, faults):
    for master, (width, height) in MACRO_SIZES_UM.items():
        if master not in masters:
            faults.append(f"no view of {master}")
            continue
        actual = masters[master][:2]
        print(f"targets: {master} {actual[0]:.3f} x {actual[1]:.3f} um (planned {width} x {height})")
        if abs(actual[0] - width) > 1e-3 or abs(actual[1] - height) > 1e-3:
            faults.append(f"{master} is {actual[0]} x {actual[1]} um, planned {width} x {height}")
    for name, master, placed in components:
        if master in MACRO_SIZES_UM and placed and placed[2] not in ("N", "S", "FN", "FS"):
            faults.append(f"macro {name} turned to {placed[2]}")


# Maxima that the benches print for each run, from the bench and
# gate-level logs of a sign-off run
LATENCY_LINE = re.compile(r"^latency of the run: FEC at most (\d+) cycles over (\d+) codewords, "
                          r"replay at most (\d+) cycles over (\d+) NAKs")


def check_latencies(run_dir, faults):
    runs = ("test=workload", "test=failures")
    logs = sorted(p for folder in ("bench", "gatesim") for p in (Path(run_dir) / folder).glob("**/*.log")
                  if any(name in p.name for name in runs) and ".cmd" not in p.name)
    if not logs:
        raise NetlistError(f"no workload or failures log under {run_dir}")
    for run in runs:
        if not any(run in p.name for p in logs):
            raise NetlistError(f"no {run} log under {run_dir}")
    for log in logs:
        lines = [LATENCY_LINE.match(line) for line in log.read_text(errors="replace").splitlines()]
        found = [m for m in lines if m]
        label = f"{log.parent.name}/{log.name}"
        if not found:
            faults.append(f"{label} prints no latency line")
            continue
        fec, codewords, replay, naks = (int(x) for x in found[-1].groups())
        print(f"targets: {label}: FEC at most {fec} over {codewords} codewords (at most "
              f"{FEC_LATENCY_MAX}), replay at most {replay} over {naks} NAKs (at most {REPLAY_LATENCY_MAX})")
        if codewords == 0 or naks == 0:
            faults.append(f"{label} measured {codewords} codewords and {naks} NAKs")
        if fec > FEC_LATENCY_MAX or replay > REPLAY_LATENCY_MAX:
            faults.append(f"{label}: FEC {fec}, replay {replay} over the limits")


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layout targets that sign-off does not measure")
    parser.add_argument("--level", required=True, choices=["llr_port", "llr_tile"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="cell, macro and, at the tile, partition views")
    parser.add_argument("--synth", help="synthesized netlist of the partition, for the starting utilization")
    parser.add_argument("--runs", help="sign-off output folder whose bench and gate-level logs give the latencies")
    args = parser.parse_args()

    faults = []
    try:
        masters = read_lef(args.lef)
        die, rows, components, text = read_def(args.def_file)
        missing = sorted({master for _, master, _ in components if master not in masters})
        if missing:
            raise NetlistError(f"no LEF view for {missing[:5]}")
        print(f"targets: {args.level} from {args.def_file}, {len(components)} components")
        check_slvt(components, masters, faults)
        check_withdrawn(components, faults)
        check_layers(args.level, text, faults)
        if args.level == "llr_port":
            check_partition_macros(components, masters, faults)
            check_macro_shapes(components, masters, faults)
            check_utilization(die, rows, components, masters, args.synth, faults)
        else:
            check_channels(components, masters, faults)
        if args.runs:
            check_latencies(args.runs, faults)
    except (NetlistError, OSError, ValueError) as error:
        faults.append(str(error))

    for fault in faults:
        print(f"targets: FAIL {fault}")
    print("targets: FAIL" if faults else "targets: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------
# cell_counts.py  Cells by unit and threshold flavor
# ---------------------------------------------------------------
import argparse
import collections
import re
import sys
import tomllib

MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w$.\[\]]+)\s*\(")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    modules = collections.OrderedDict()
    current = None
    with open(path, errors="replace") as stream:
        for line in stream:
            found = MODULE.match(line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = collections.Counter()
                continue
            if current is None or line.lstrip().startswith("."):
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current][found.group(1).lstrip("\\")] += 1
    return modules


def flat_counts(modules, name, cache):
    if name in cache:
        return cache[name]
    total = collections.Counter()
    for cell, count in modules[name].items():
        if cell in modules:
            for inner, inner_count in flat_counts(modules, cell, cache).items():
                total[inner] += count * inner_count
        else:
            total[cell] += count
    cache[name] = total
    return total


def summary(cells, macros):
    logic = {cell: count for cell, count in cells.items() if cell not in macros}
    flavors = collections.Counter()
    for cell, count in logic.items():
        found = FLAVOR.search(cell)
        flavors[found.group(1) if found else "other"] += count
    registers = sum(count for cell, count in logic.items() if cell.startswith(("DFF", "SDF")))
    clock_gates = sum(count for cell, count in logic.items() if cell.startswith("ICG"))
    macro_count = sum(count for cell, count in cells.items() if cell in macros)
    return sum(logic.values()), registers, clock_gates, macro_count, flavors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--expand", action="append", default=[])
    parser.add_argument("--slvt-limit", type=float, default=None)
    parser.add_argument("--limits", help="limits file whose cells value is the ceiling of the logic cells")
    options = parser.parse_args()

    modules = read_netlist(options.netlist)
    if options.top not in modules:
        print(f"FAIL {options.top} is not in {options.netlist}", file=sys.stderr)
        return 2
    macros = set(options.macro)
    cache = {}

    # One row for each unit under the top, and its own glue
    # Variants of one module that synthesis wrote apart (name$1) form one row
    def unit_rows(parent, indent):
        rows = []
        units = collections.OrderedDict()
        for cell, count in modules[parent].items():
            if cell in modules:
                unit = re.sub(r"\$\w+$", "", cell)
                cells, places, names = units.get(unit, (collections.Counter(), 0, []))
                for inner, number in flat_counts(modules, cell, cache).items():
                    cells[inner] += number * count
                units[unit] = (cells, places + count, names + [cell])
        for unit, (cells, places, names) in units.items():
            rows.append((indent + (f"{unit} x{places}" if places > 1 else unit), cells, 1))
            if unit in options.expand and len(names) == 1:
                rows.extend(unit_rows(names[0], indent + "  "))
        glue = collections.Counter({cell: count for cell, count in modules[parent].items() if cell not in modules})
        rows.append((f"{indent}{parent} (own logic)", glue, 1))
        return rows

    rows = unit_rows(options.top, "")
    whole = flat_counts(modules, options.top, cache)
    rows.append(("total", whole, 1))

    print(f"{'unit':34} {'cells':>8} {'regs':>7} {'icg':>4} {'macros':>6} {'LVT':>6} {'RVT':>6} {'SLVT':>6} {'SLVT%':>6}")
    for label, cells, _ in rows:
        total, registers, clock_gates, macro_count, flavors = summary(cells, macros)
        share = 100.0 * flavors["SL"] / total if total else 0.0
        print(f"{label:34} {total:8d} {registers:7d} {clock_gates:4d} {macro_count:6d} "
              f"{flavors['L']:6d} {flavors['R']:6d} {flavors['SL']:6d} {share:6.1f}")

    total, _, _, _, flavors = summary(whole, macros)
    share = 100.0 * flavors["SL"] / total if total else 0.0
    status = 0
    if options.slvt_limit is not None and share > options.slvt_limit:
        print(f"FAIL SLVT share {share:.1f}% is over {options.slvt_limit:g}%")
        status = 1
    if options.limits:
        with open(options.limits, "rb") as stream:
            ceiling = tomllib.load(stream).get("cells")
        if not isinstance(ceiling, int):
            print(f"FAIL {options.limits} gives no cell ceiling")
            status = 1
        elif total > ceiling:
            print(f"FAIL {total} cells of logic, over the ceiling of {ceiling} in {options.limits}")
            status = 1
        else:
            print(f"PASS {total} cells of logic, within the ceiling of {ceiling} in {options.limits}")
    return status


if __name__ == "__main__":
    sys.exit(main())

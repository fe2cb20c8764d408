#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_inputs.py  Bad layouts that the macro check must fail
# ---------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

WITHDRAWN = "fakeram_256x128"


def without_one_macro(source, target):
    """The partition's DEF with its first replay SRAM taken out."""
    text = Path(source).read_text()
    component = re.search(r"^\s*- \S+ fakeram_256x64 .*?;\n", text, re.M)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not component or not count:
        sys.exit(f"bad_inputs: no SRAM or COMPONENTS count in {source}")
    text = text[:component.start()] + text[component.end():]
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)
    Path(target).write_text(text)
    print(f"bad_inputs: {target} without {component.group(0).split()[1]}")


def with_withdrawn_cell(source, target):
    """The tile's GDS with a cell of the withdrawn shape in the partition."""
    layout = db.Layout()
    layout.read(source)
    partition = layout.cell("llr_port")
    if partition is None:
        sys.exit(f"bad_inputs: no cell llr_port in {source}")
    withdrawn = layout.create_cell(WITHDRAWN)
    partition.insert(db.CellInstArray(withdrawn.cell_index(), db.Trans()))
    layout.write(target)
    print(f"bad_inputs: {target} with a cell {WITHDRAWN} placed in llr_port")


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of the routed layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    without_one_macro(args.def_file, out / "llr_port.def")
    with_withdrawn_cell(args.gds, out / "llr_tile.gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())

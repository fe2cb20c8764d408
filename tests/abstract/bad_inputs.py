#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_inputs.py  Bad abstracts that the abstract check must fail
# ---------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

M5_PITCH = 0.048
HEIGHT_ADDED = 0.216


def first_m5_pin(text, source):
    """The first signal pin whose shapes all lie on M5."""
    for block in re.finditer(r"^\s*PIN (\S+)\n.*?^\s*END \1[ \t]*$", text, re.S | re.M):
        body = block.group(0)
        layers = set(re.findall(r"\bLAYER (\S+) ;", body))
        if layers == {"M5"} and re.search(r"\bUSE SIGNAL ;", body):
            return block
    sys.exit(f"bad_inputs: no signal pin on M5 alone in {source}")


def replace_block(text, block, body):
    return text[:block.start()] + body + text[block.end():]


def moved_pin(text, source, target):
    block = first_m5_pin(text, source)

    def moved(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x1 + M5_PITCH:.3f} {y1:.3f} {x2 + M5_PITCH:.3f} {y2:.3f} ;"

    body = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", moved, block.group(0))
    Path(target).write_text(replace_block(text, block, body))
    print(f"bad_inputs: {target} with PIN {block.group(1)} moved by {M5_PITCH} um in x")


def renamed_pin(text, source, target):
    block = first_m5_pin(text, source)
    name = block.group(1)
    body = block.group(0).replace(f"PIN {name}\n", f"PIN {name}_renamed\n", 1)
    body = re.sub(rf"END {re.escape(name)}([ \t]*)$", rf"END {name}_renamed\1", body)
    Path(target).write_text(replace_block(text, block, body))
    print(f"bad_inputs: {target} with PIN {name} renamed {name}_renamed")


def taller(text, source, target):
    size = re.search(r"^(\s*SIZE \S+ BY )(\S+)( ;)", text, re.M)
    if not size:
        sys.exit(f"bad_inputs: no SIZE in {source}")
    height = float(size.group(2)) + HEIGHT_ADDED
    text = text[:size.start()] + f"{size.group(1)}{height:.3f}{size.group(3)}" + text[size.end():]
    Path(target).write_text(text)
    print(f"bad_inputs: {target} with the height {height:.3f} um")


def layer_m4(text, source, target):
    block = first_m5_pin(text, source)
    body = block.group(0).replace("LAYER M5 ;", "LAYER M4 ;")
    Path(target).write_text(replace_block(text, block, body))
    print(f"bad_inputs: {target} with PIN {block.group(1)} on M4")


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of a partition's abstract.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.lef).read_text()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"bad_inputs: {args.lef}: {error}")
    out = Path(args.out)
    moved_pin(text, args.lef, out / "moved_pin.lef")
    renamed_pin(text, args.lef, out / "renamed_pin.lef")
    taller(text, args.lef, out / "taller.lef")
    layer_m4(text, args.lef, out / "layer_m4.lef")
    return 0


if __name__ == "__main__":
    sys.exit(main())

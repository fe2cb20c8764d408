#!/usr/bin/env python3
# ---------------------------------------------------------------
# grade_designs.py  Design files of a speed grade
# ---------------------------------------------------------------

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--suffix", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("designs", nargs="+")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
for design in args.designs:
    with open(design) as handle:
        data = json.load(handle)

    # Only the core clock changes; the bench takes its period from it
    clocks = data["clocks"]
    if not clocks or clocks[0]["port"] != "clk":
        sys.exit(f"grade_designs: FAIL, {design} does not name clk first")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    # The grade's own functional constraints
    sdc = []
    for path in data["flow"]["sdc"]:
        head, tail = os.path.split(path)
        level, mode = tail.split(".", 1)
        graded = os.path.join(head, f"{level}{args.suffix}.{mode}")
        if not os.path.exists(graded):
            sys.exit(f"grade_designs: FAIL, {graded} is missing")
        sdc.append(graded)
    data["flow"]["sdc"] = sdc

    out = os.path.join(args.out, os.path.basename(design))
    with open(out, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")
    print(f"grade_designs: {out} at {args.period} ns, constraints {' '.join(sdc)}")

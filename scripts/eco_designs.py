#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_designs.py  Point patched design files at the patched copy
# ---------------------------------------------------------------

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--src", required=True)
parser.add_argument("--folders", nargs="+", default=["rtl", "tb"])
parser.add_argument("designs", nargs="+")
args = parser.parse_args()


def moved(path):
    head = path.split("/", 1)[0]
    if head in args.folders:
        return os.path.join(args.src, path)
    return path


def rewrite(value):
    if isinstance(value, str):
        return moved(value)
    if isinstance(value, list):
        return [rewrite(item) for item in value]
    return value


count = 0
for design in args.designs:
    with open(design) as handle:
        data = json.load(handle)

    # File lists of the design and of its bench
    for table in (data, data.get("bench", {})):
        for key in ("files", "inc"):
            if key in table:
                table[key] = rewrite(table[key])
                count += len(table[key])

    # Every named file must exist in the copy
    missing = [path for table in (data, data.get("bench", {}))
               for key in ("files",) for path in table.get(key, [])
               if not os.path.exists(path)]
    if missing:
        sys.exit(f"eco_designs: FAIL, {design} names missing files: {' '.join(missing)}")

    with open(design, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")

print(f"eco_designs: {count} paths of {len(args.designs)} designs point into {args.src}")

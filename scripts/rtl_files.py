#!/usr/bin/env python3
# ---------------------------------------------------------------
# rtl_files.py  RTL file list of a level, one file a line
# ---------------------------------------------------------------
# With --blackbox, files whose modules are reached only through that
# module are left out, since the level then holds it as a hardened block.
import argparse
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?\w+\s*(?:\[[^\]]*\]\s*)?\(", re.M)


def instantiated(path, known):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
    return {name for name in INSTANCE.findall(text) if name in known}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--blackbox", default="")
    options = parser.parse_args()

    design = json.load(open(options.design))
    files = design["files"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print("rtl_files.py: missing " + " ".join(missing), file=sys.stderr)
        return 2

    by_module = {os.path.splitext(os.path.basename(path))[0]: path for path in files}
    reached, waiting = set(), [design["top"]]
    while waiting:
        module = waiting.pop()
        if module in reached or module not in by_module:
            continue
        reached.add(module)
        if module != options.blackbox:
            waiting.extend(instantiated(by_module[module], by_module))

    for path in files:
        if os.path.splitext(os.path.basename(path))[0] in reached:
            print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())

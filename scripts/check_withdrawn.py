#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_withdrawn.py  Fails on any use of the withdrawn RAM
# ---------------------------------------------------------------
import gzip
import os
import re
import sys

WITHDRAWN = "fakeram_256x128"
WORD = re.compile(rb"(?<![A-Za-z0-9_$])" + WITHDRAWN.encode() + rb"(?![A-Za-z0-9_$])")
VERILOG_INSTANCE = re.compile(rb"^\s*" + WITHDRAWN.encode() + rb"\s+(#\s*\(.*\)\s*)?\\?(\S+)")
DEF_COMPONENT = re.compile(rb"^\s*-\s+(\S+)\s+" + WITHDRAWN.encode() + rb"\b")


def read_bytes(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rb") as stream:
            return stream.read()
    with open(path, "rb") as stream:
        return stream.read()


def findings_in_file(path):
    found = []
    if WITHDRAWN in os.path.basename(path):
        found.append(f"{path}: a view of {WITHDRAWN}")
    content = read_bytes(path)
    if WITHDRAWN.encode() not in content or not WORD.search(content):
        return found
    for number, line in enumerate(content.splitlines(), start=1):
        if not WORD.search(line):
            continue
        instance = VERILOG_INSTANCE.match(line) or DEF_COMPONENT.match(line)
        if instance:
            name = instance.group(instance.lastindex).decode(errors="replace")
            found.append(f"{path}:{number}: instance {name} of {WITHDRAWN}")
        else:
            found.append(f"{path}:{number}: names {WITHDRAWN}")
    return found


def files_under(path):
    if os.path.isfile(path):
        return [path]
    listed = []
    for folder, _, names in os.walk(path):
        listed.extend(os.path.join(folder, name) for name in sorted(names))
    return listed


def main(paths):
    if not paths:
        print("usage: check_withdrawn.py NETLIST|DEF|FOLDER ...", file=sys.stderr)
        return 2

    findings = []
    scanned = 0
    for path in paths:
        if not os.path.exists(path):
            print(f"FAIL {path}: missing, nothing was checked", file=sys.stderr)
            return 2
        for name in files_under(path):
            findings.extend(findings_in_file(name))
            scanned += 1

    if scanned == 0:
        print("FAIL no file to check", file=sys.stderr)
        return 2
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        return 1
    print(f"PASS {scanned} files hold no {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_synth.py  ECO netlist of release modules and patched ones
# ---------------------------------------------------------------
# A module of the new synthesis is replaced by the release's when the
# patch left its RTL, every file flattened into it and the headers alone,
# and synthesis gave it the same ports. The routed netlist keeps those
# modules as the release synthesized them, so equivalence then compares
# like structures there.
import argparse
import filecmp
import os
import re
import sys

MODULE = re.compile(r"^module (\S+)\((.*?)\);.*?^endmodule\n", re.S | re.M)


def modules(path):
    text = open(path).read()
    found = {match.group(1): match for match in MODULE.finditer(text)}
    return text, found


def ports(match):
    return re.sub(r"\s+", " ", match.group(2)).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release synthesis")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--release-rtl", required=True)
    parser.add_argument("--patched-rtl", required=True)
    parser.add_argument("--flattened", nargs="*", default=[], help="modules that synthesis flattens into others")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    changed = set()
    for name in sorted(set(os.listdir(options.release_rtl)) | set(os.listdir(options.patched_rtl))):
        old = os.path.join(options.release_rtl, name)
        new = os.path.join(options.patched_rtl, name)
        if not (os.path.isfile(old) and os.path.isfile(new) and filecmp.cmp(old, new, shallow=False)):
            changed.add(name)
    shared = [name for name in changed if name.endswith(".vh") or os.path.splitext(name)[0] in options.flattened]

    _, release = modules(options.release)
    text, patched = modules(options.patched)
    kept = []
    pieces = []
    last = 0
    for name, match in sorted(patched.items(), key=lambda item: item[1].start()):
        pieces.append(text[last:match.start()])
        last = match.end()
        source = name.split("$")[0] + ".v"
        if not shared and source not in changed and name in release and ports(release[name]) == ports(match):
            pieces.append(release[name].group(0))
            kept.append(name)
        else:
            pieces.append(match.group(0))
    pieces.append(text[last:])
    with open(options.out, "w") as out:
        out.write("".join(pieces))

    print("eco_synth: RTL files changed by the patch: %s" % (" ".join(sorted(changed)) or "none"))
    if shared:
        print("eco_synth: headers or flattened modules changed, so every module is the patched synthesis's")
    print("eco_synth: %d of %d modules as the release synthesized them: %s" % (len(kept), len(patched), " ".join(kept)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

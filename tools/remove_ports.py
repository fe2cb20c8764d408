#!/usr/bin/env python3
# ---------------------------------------------------------------
# remove_ports.py  Netlist copy without some top-level outputs
# ---------------------------------------------------------------
# eqcheck compares every output of the two designs, and scan outputs have
# no counterpart in the RTL: the copy keeps their nets as plain wires.
import re
import sys


def main(source, target, top, ports):
    text = open(source, errors="replace").read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        print(f"remove_ports: module {top} is not in {source}", file=sys.stderr)
        return 2
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(");") + 2
    header = body[:header_end]
    for port in ports:
        pattern = r"\s*\\?" + re.escape(port) + r"(\[\d+\])?\s*,?"
        if not re.search(pattern, header):
            print(f"remove_ports: {top} has no port {port}", file=sys.stderr)
            return 2
        header = re.sub(r"(\(|,)\s*\\?" + re.escape(port) + r"(\[\d+\])?\s*(?=[,)])", r"\1", header)
    header = re.sub(r",\s*\)", ")", re.sub(r"\(\s*,", "(", re.sub(r",\s*(,\s*)+", ", ", header)))

    rest = body[header_end:]
    for port in ports:
        rest = re.sub(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?\\?" + re.escape(port) + r"\b)", r"\1wire\2", rest, flags=re.M)

    with open(target, "w") as stream:
        stream.write(text[:start.start()] + header + rest + text[end:])
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 5:
        print("usage: remove_ports.py SOURCE TARGET TOP PORT...", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]))

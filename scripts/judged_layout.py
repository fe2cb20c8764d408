#!/usr/bin/env python3
# ---------------------------------------------------------------
# judged_layout.py  Lists and checks the layout sign-off judged
# ---------------------------------------------------------------

import argparse
import hashlib
import json
import sys
from pathlib import Path

WHOLE_RUN_VERDICTS = ("PASS", "OPEN")
OUTPUT_FOLDERS = ("layout", "parasitics")


class Refused(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise Refused(f"{path}: {error.strerror}")
    return sha.hexdigest()


def write_list(path, header, entries):
    lines = [f"# {line}" for line in header]
    lines += [f"{sha}  {name}" for name, sha in entries]
    Path(path).write_text("\n".join(lines) + "\n")


def read_list(path):
    header = []
    entries = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Refused(f"{path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("# "):
            header.append(line[2:])
            continue
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            raise Refused(f"{path}:{number}: line not read: {line!r}")
        entries.append((fields[1], fields[0]))
    if not entries:
        raise Refused(f"{path}: lists no file")
    return header, entries


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Refused(f"{path}: {error}")
    for key in ("verdict", "inputs"):
        if key not in report:
            raise Refused(f"{path}: no '{key}' in the report")
    return report


# ===============================================================
# Before the run: checksums of the files that it will judge
# ===============================================================
def start(args):
    sealed = Path(args.list)
    sealed.unlink(missing_ok=True)
    entries = [(name, digest(name)) for name in args.files]
    write_list(f"{args.list}.start", ["files before the run"], entries)
    print(f"judged_layout: {len(entries)} files listed before the run")


# ===============================================================
# After the run: the same files, the report and its views
# ===============================================================
def seal(args):
    begun = f"{args.list}.start"
    _, entries = read_list(begun)
    for name, sha in entries:
        if digest(name) != sha:
            raise Refused(f"{name} changed during the run")

    report = read_report(args.report)
    verdict = report["verdict"]
    if verdict not in WHOLE_RUN_VERDICTS:
        raise Refused(f"{args.report}: verdict {verdict}, not a whole run that passed or is open")
    inputs = report["inputs"]
    for name, sha in entries:
        if name in inputs and inputs[name] != sha:
            raise Refused(f"{name} differs from the file that the run read")
    for name in args.read:
        if name not in inputs:
            raise Refused(f"{name} is not among the run's inputs")

    folder = Path(args.report).parent
    outputs = sorted(path for sub in OUTPUT_FOLDERS for path in (folder / sub).rglob("*") if path.is_file())
    if not outputs:
        raise Refused(f"{folder}: no file under {' or '.join(OUTPUT_FOLDERS)}")
    entries += [(str(path), digest(path)) for path in outputs]
    entries.append((args.report, digest(args.report)))

    write_list(args.list, [f"verdict {verdict}", f"report {args.report}"], entries)
    Path(begun).unlink()
    print(f"judged_layout: {len(entries)} files sealed with verdict {verdict}")


# ===============================================================
# Own checks: every listed file is the one judged
# ===============================================================
def check(args):
    header, entries = read_list(args.list)
    report_lines = [line[len("report "):] for line in header if line.startswith("report ")]
    if len(report_lines) != 1:
        raise Refused(f"{args.list}: no report line")
    report = read_report(report_lines[0])

    changed = []
    for name, sha in entries:
        if not Path(name).is_file():
            changed.append(f"{name} is missing")
        elif digest(name) != sha:
            changed.append(f"{name} is not the file judged")
    if changed:
        raise Refused("; ".join(changed))
    print(f"judged_layout: {args.list}: {len(entries)} files as judged, verdict {report['verdict']}: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    begin = commands.add_parser("start")
    begin.add_argument("--list", required=True)
    begin.add_argument("--files", nargs="+", required=True)
    close = commands.add_parser("seal")
    close.add_argument("--list", required=True)
    close.add_argument("--report", required=True)
    close.add_argument("--read", nargs="*", default=[])
    verify = commands.add_parser("check")
    verify.add_argument("--list", required=True)
    args = parser.parse_args()

    try:
        {"start": start, "seal": seal, "check": check}[args.command](args)
    except Refused as error:
        print(f"judged_layout: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

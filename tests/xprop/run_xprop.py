#!/usr/bin/env python3
# ---------------------------------------------------------------
# run_xprop.py  Four-state reset simulation of one level
# ---------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import KIT_CELLS, MACRO_MODELS, NetlistError, prepare_cells  # noqa: E402


def design_files(design_file, replacements):
    design = json.loads(Path(design_file).read_text())
    files = []
    for name in design["files"]:
        files.append(Path(replacements.pop(name, ROOT / name)).resolve())
    if replacements:
        raise NetlistError(f"replaced files not in the design: {sorted(replacements)}")
    includes = [ROOT / path for path in design.get("inc", [])]
    return files, includes


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of one level")
    parser.add_argument("--level", required=True, choices=["llr_port", "llr_tile"])
    parser.add_argument("--design", help="design file, default: the level's in designs/")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist in place of the RTL; the level's first, then its partitions'")
    parser.add_argument("--replace", action="append", default=[],
                        help="DESIGN_FILE=COPY: simulate a copy in place of one RTL file")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg of the bench")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--kit-cells", default=str(KIT_CELLS), help="kit cell model folder")
    parser.add_argument("--sim", default=os.environ.get("XPROP_SIM", ""),
                        help="simulator command with {files} and {top}")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = ROOT / "tests" / "xprop" / f"{args.level}_xprop_tb.sv"
    top = bench.stem
    failures = []
    try:
        if not args.sim:
            raise NetlistError("no simulator command (--sim or XPROP_SIM)")

        # Cells for the clock gate and netlists, macro models, design
        lines = [str(path) for path in prepare_cells(args.kit_cells, work)]
        lines += [str(path) for path in MACRO_MODELS]
        if args.netlist:
            if args.replace:
                raise NetlistError("--replace applies to the RTL only")
            lines += [str(Path(path).resolve()) for path in args.netlist]
        else:
            replacements = dict(item.split("=", 1) for item in args.replace)
            files, includes = design_files(args.design or ROOT / "designs" / f"{args.level}.json",
                                           replacements)
            lines += [f"+incdir+{path}" for path in includes]
            lines += [str(path) for path in files]
        lines.append(str(bench))
        lines += args.plusarg
        missing = [line for line in lines if not line.startswith("+") and not Path(line).is_file()]
        if missing:
            raise NetlistError(f"missing inputs: {missing}")
        files_list = work / "xprop_files.f"
        files_list.write_text("\n".join(lines) + "\n")

        # Run
        command = args.sim.format(files=files_list, top=top)
        log_path = work / "xprop.log"
        print(f"xprop: simulating {args.level} in {work}")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        text = log_path.read_text()
        for line in re.findall(r"^XPROP .*$", text, re.M):
            print(f"xprop: {line[6:]}")
        if status != 0:
            failures.append(f"the simulator exited with {status}, see {log_path}")
        if not re.search(rf"^XPROP PASS {args.level} ", text, re.M):
            failures.append(f"no pass line in {log_path}")
    except (NetlistError, OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"xprop: FAIL {failure}")
    print("xprop: FAIL" if failures else "xprop: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

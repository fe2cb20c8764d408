#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation
# ---------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.v"
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = [ROOT / "models" / "fakeram_256x64.v", ROOT / "models" / "fakeregfile_64x64.v"]

THRESHOLDS = ("R", "L", "SL")
FLOP_DELAY_NS = "0.01"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "tri"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------
# Structural Verilog reader
# ---------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"'{b.lower()}" for b in bits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.at}")
        self.at += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        while self.peek() in KEYWORDS:
            self.take()
        size = self.range_() if self.peek() == "[" else None
        while True:
            name = self.name()
            if size:
                module.vectors[name] = size
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in KEYWORDS and token not in ",[]:" and not token.isdigit():
                    module.ports.append(token[1:] if token.startswith("\\") else token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    module.assigns[target] = source
            else:
                self.instance(module, self.name())

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"netlist {path} not found")
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


# ---------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------

def model_pin_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            kind = None
            for word in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|;", body):
                if word in ("input", "output", "inout"):
                    kind = word
                elif word == ";":
                    kind = None
                elif kind and word not in KEYWORDS and not word.startswith("["):
                    pins[word] = kind
            directions[name] = pins
    return directions


# The kit ships models of its R cells only; the L and SL cells share
# their function, so the run-time copy renames them. Every flop and
# latch output gets 10 ps: with zero-delay cells a flop behind a clock
# gate could otherwise sample its neighbour's new value in the same edge.
def prepare_cells(kit_dir, work):
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")) + [Path(kit_dir) / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 2 or missing:
        raise NetlistError(f"kit cell models missing in {kit_dir}: {missing}")
    out_dir = Path(work) / "cells"
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = source.read_text()
        if "SEQ" in source.name:
            text = re.sub(r"\bbuf\s*\((QN?)\s*,", rf"buf #({FLOP_DELAY_NS}) (\1,", text)
        for vt in THRESHOLDS:
            target = out_dir / f"{source.stem}_{vt}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(target)
    return written


# ---------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------

def pin_net(pins, pin, instance):
    if not pins.get(pin):
        raise NetlistError(f"{instance}/{pin} is not connected")
    return pins[pin][0]


class Design:
    def __init__(self, modules, top, cell_pins):
        if top not in modules:
            raise NetlistError(f"module {top} not in the netlists")
        self.modules = modules
        self.top = top
        self.cell_pins = cell_pins
        self.drivers = {name: self.driver_map(module) for name, module in modules.items()}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        if cell not in self.cell_pins:
            raise NetlistError(f"no model for cell {cell}")
        return self.cell_pins[cell].get(pin)

    def pin_bits(self, cell, pin, width):
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]

    def driver_map(self, module):
        drivers = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                for net, pin_bit in zip(bits, self.pin_bits(cell, pin, len(bits))):
                    if net in drivers:
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = ("cell", name, pin_bit)
        return drivers

    def driver(self, module, net):
        seen = 0
        while net in module.assigns and net not in self.drivers[module.name]:
            net = module.assigns[net]
            seen += 1
            if seen > 100:
                raise NetlistError(f"{module.name}: assign loop at {net}")
        if net.startswith("'"):
            return ("const", net), net
        return self.drivers[module.name].get(net), net

    def parent_net(self, module, instance, port_bit):
        cell, pins = module.instances[instance]
        base = re.sub(r"\[\d+\]$", "", port_bit)
        return pins[base][self.modules[cell].bits(base).index(port_bit)]

    # From an output port bit back to an input port bit
    def trace(self, port_bit):
        module = self.modules[self.top]
        path = ""
        stack = []
        net = port_bit
        flops = []
        crossings = []
        inversions = 0
        for _ in range(1_000_000):
            found, net = self.driver(module, net)
            if found is None:
                raise NetlistError(f"{path}{net} has no driver")
            kind = found[0]
            if kind == "const":
                raise NetlistError(f"{path}{net} is tied to {found[1]}")
            if kind == "port":
                if not stack:
                    return found[1], list(reversed(flops)), inversions, list(reversed(crossings))
                crossings.append(f"{path}{found[1]}")
                module, path, instance = stack.pop()
                net = self.parent_net(module, instance, found[1])
                continue
            _, instance, pin = found
            cell, pins = module.instances[instance]
            if cell in self.modules:
                stack.append((module, path, instance))
                module = self.modules[cell]
                path = f"{path}{instance}/"
                net = pin
                crossings.append(f"{path}{pin}")
            elif re.match(r"SDF", cell) and pin in ("Q", "QN"):
                flops.append(path + instance)
                inversions += pin == "QN"
                net = pin_net(pins, "SI", path + instance)
            elif re.match(r"(CK)?INV", cell):
                inversions += 1
                net = pin_net(pins, "A", path + instance)
            elif re.match(r"(BUF|HB)", cell):
                net = pin_net(pins, "A", path + instance)
            else:
                raise NetlistError(f"chain runs through {cell} {path}{instance}/{pin}")
        raise NetlistError(f"chain from {port_bit} does not end")

    # Scan flops by full name, each with its instance stack from the top
    def scan_flops(self, name=None, path="", stack=()):
        module = self.modules[name or self.top]
        found = {}
        for instance, (cell, pins) in module.instances.items():
            if cell in self.modules:
                found.update(self.scan_flops(cell, f"{path}{instance}/",
                                             stack + ((module, instance),)))
            elif re.match(r"SDF", cell):
                found[path + instance] = (stack, module, pins)
        return found

    # Top port and inversion count behind a net, through buffers,
    # inverters and, on clock nets, clock gates; None for other logic
    def source_port(self, stack, module, net):
        stack = list(stack)
        inversions = 0
        for _ in range(1000):
            found, net = self.driver(module, net)
            if found is None or found[0] == "const":
                return None
            if found[0] == "port":
                if not stack:
                    return found[1], inversions % 2
                module, instance = stack.pop()
                net = self.parent_net(module, instance, found[1])
                continue
            _, instance, pin = found
            cell, pins = module.instances[instance]
            if cell in self.modules:
                stack.append((module, instance))
                module = self.modules[cell]
                net = pin
            elif re.match(r"(BUF|HB)", cell):
                net = pin_net(pins, "A", instance)
            elif re.match(r"(CK)?INV", cell):
                inversions += 1
                net = pin_net(pins, "A", instance)
            elif re.match(r"ICG", cell):
                net = pin_net(pins, "CLK", instance)
            else:
                return None
        return None


# ---------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------

def write_run_files(work, args, chains, cell_files, macro_models):
    expect = [f"{(inverted << 16) | length:08x}" for length, inverted in chains]
    (work / "scan_expect.mem").write_text("\n".join(expect) + "\n")
    lines = [f"+define+SCAN_TOP={args.top}", f"+define+SCAN_CHAINS={len(chains)}",
             f"+define+SCAN_SEED={args.seed}"]
    if args.register_clock:
        lines.append(f"+define+SCAN_REGISTER_CLOCK={args.register_clock}")
    lines += [str(path) for path in cell_files]
    lines += [str(Path(path).resolve()) for path in macro_models]
    lines += [str(Path(path).resolve()) for path in args.netlist]
    lines.append(str(BENCH))
    files = work / "scan_files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


def run_simulation(work, command, files, chains):
    command = command.format(files=files, top="scan_shift_tb")
    print(f"scan: simulating in {work}")
    log_path = work / "scan_shift.log"
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command), cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    text = log_path.read_text()
    results = re.findall(r"^SCAN chain (\d+) length (\d+) known_at (-?\d+) inverted (\d) "
                         r"mismatches (\d+) early (\d+)", text, re.M)
    failures = []
    if status != 0:
        failures.append(f"the simulator exited with {status}")
    if len(results) != len(chains):
        failures.append(f"{len(results)} chain results for {len(chains)} chains")
    for chain, length, known_at, inverted, mismatches, early in results:
        chain = int(chain)
        print(f"scan: chain {chain:2d}  length {length:>5}  output known after {known_at:>5} "
              f"edges  inverted {inverted}  mismatches {mismatches}")
        if int(mismatches) or int(early) or int(known_at) != int(length):
            failures.append(f"chain {chain}: output known after {known_at} edges for a length of "
                            f"{length}, {mismatches} mismatches")
    if not re.search(r"^SCAN PASS$", text, re.M):
        failures.append(f"no pass line in {log_path}")
    return failures


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist; the top's first, then its partitions'")
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in/scan_out bits")
    parser.add_argument("--register-clock", default="", help="second clock port, shifted with clk")
    parser.add_argument("--partition-chains", default="",
                        help="PREFIX:COUNT, partitions PREFIX0.. with COUNT chains each, first in the level's order")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--kit-cells", default=str(KIT_CELLS), help="kit cell model folder")
    parser.add_argument("--model", action="append", default=[str(p) for p in MACRO_MODELS],
                        help="macro model")
    parser.add_argument("--sim", default=os.environ.get("SCAN_SIM", ""),
                        help="simulator command with {files} and {top}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, no simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        cell_files = prepare_cells(args.kit_cells, work)
        for model in args.model:
            if not Path(model).is_file():
                raise NetlistError(f"macro model {model} not found")
        cell_pins = model_pin_directions(cell_files + [Path(m) for m in args.model])
        design = Design(read_netlists(args.netlist), args.top, cell_pins)

        # Chains from the netlist; partition p's chain c is the level's
        # chain count * p + c
        partitions = []
        if args.partition_chains:
            prefix = args.partition_chains.split(":")[0]
            partitions = [name for name, (cell, _) in design.modules[args.top].instances.items()
                          if cell in design.modules and re.fullmatch(rf"{re.escape(prefix)}\d+", name)]
            print(f"scan: {len(partitions)} partitions {prefix}N")
        width = len(design.modules[args.top].bits("scan_out"))
        if width != args.chains:
            failures.append(f"{args.top} has {width} scan outputs, not {args.chains}")
        chains = []
        chained = []
        chain_members = []
        for chain in range(args.chains):
            start, flops, inversions, crossings = design.trace(f"scan_out[{chain}]")
            if start != f"scan_in[{chain}]":
                failures.append(f"chain {chain} starts at {start}")
            if args.partition_chains:
                prefix, count = args.partition_chains.split(":")
                count = int(count)
                wanted = []
                if chain < len(partitions) * count:
                    inner = chain % count
                    instance = f"{prefix}{chain // count}"
                    wanted = [f"{instance}/scan_in[{inner}]", f"{instance}/scan_out[{inner}]"]
                if crossings != wanted:
                    failures.append(f"chain {chain} crosses {crossings or 'no partition'}, "
                                    f"expected {wanted or 'no partition'}")
            chains.append((len(flops), inversions % 2))
            chained += flops
            chain_members.append(flops)
            print(f"scan: chain {chain:2d}  {len(flops):5d} flops  {inversions:5d} inversions  "
                  f"{flops[0] if flops else '-'} .. {flops[-1] if flops else '-'}")

        # Every scan flop on exactly one chain, enabled by scan_en
        flops = design.scan_flops()
        if len(set(chained)) != len(chained):
            failures.append(f"{len(chained) - len(set(chained))} flops on two chains")
        outside = sorted(set(flops) - set(chained))
        if outside:
            failures.append(f"{len(outside)} scan flops on no chain, first: {outside[:5]}")
        print(f"scan: {len(flops)} scan flops, {len(set(chained))} on the chains")
        sources = {}
        for flop, (stack, module, pins) in flops.items():
            path = tuple(instance for _, instance in stack)
            for pin in ("SE", "CLK"):
                key = (path, pins.get(pin, [None])[0])
                if key not in sources:
                    sources[key] = key[1] and design.source_port(stack, module, key[1])
            if sources[(path, pins.get("SE", [None])[0])] != ("scan_en", 0):
                failures.append(f"{flop}/SE is not driven by scan_en")
                break

        # Chains of one clock each
        for chain, members in enumerate(chain_members):
            clocks = set()
            for flop in members:
                stack, module, pins = flops[flop]
                path = tuple(instance for _, instance in stack)
                clocks.add(sources[(path, pins.get("CLK", [None])[0])])
            names = sorted(str(clock[0]) if clock else "logic" for clock in clocks)
            print(f"scan: chain {chain:2d}  clock {' '.join(names)}")
            if len(clocks) != 1 or not all(clocks):
                failures.append(f"chain {chain} is clocked by {names}")

        if not args.trace_only:
            if not args.sim:
                raise NetlistError("no simulator command (--sim or SCAN_SIM)")
            files = write_run_files(work, args, chains, cell_files, args.model)
            failures += run_simulation(work, args.sim, files, chains)
    except (NetlistError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"scan: FAIL {failure}")
    print("scan: FAIL" if failures else "scan: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

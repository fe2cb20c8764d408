#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_cones.py  Register cone patch of a routed netlist
# ---------------------------------------------------------------
import argparse
import fnmatch
import gzip
import random
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?|\d+)|(\S)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# ===============================================================
# Cell library
# ===============================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_gate = False
        self.flop = False
        self.macro = False


def liberty_expression(text):
    """Liberty function to a Python expression over the pin names."""
    out = []
    for token in re.findall(r"[A-Za-z_]\w*|\S", text):
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif re.match(r"[A-Za-z_]", token):
            out.append("v['%s']" % token)
        else:
            raise SystemExit("eco_cones: cannot read the function %s" % text)
    return "(" + " ".join(out) + ") & MASK"


def read_liberty(paths, cells):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = cell_body(text, match.end())
            cell = Cell(name)
            cell.flop = bool(re.search(r"\n\s*ff\s*\(", body))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = cell_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = cell_body(body, bus.end())
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                bits = bus_width(text, width.group(1)) if width else 1
                for bit in range(bits):
                    pin = "%s[%d]" % (bus.group(1), bit)
                    if direction and direction.group(1) == "output":
                        cell.outputs[pin] = None
                    else:
                        cell.inputs.append(pin)
            # A block: a macro, or any cell whose outputs have no function
            cell.macro = bool(re.search(r"is_macro_cell\s*:\s*true", body)) or (
                not cell.flop and not cell.clock_gate and bool(cell.outputs)
                and all(function is None for function in cell.outputs.values()))
            cells[name] = cell
    for cell in cells.values():
        cell.evaluate = {}
        if cell.flop or cell.macro or cell.clock_gate:
            continue
        for pin, function in cell.outputs.items():
            if cell.name.startswith("TIEHI"):
                cell.evaluate[pin] = compile("MASK", cell.name, "eval")
            elif cell.name.startswith("TIELO"):
                cell.evaluate[pin] = compile("0", cell.name, "eval")
            elif function is not None:
                cell.evaluate[pin] = compile(liberty_expression(function), cell.name, "eval")


def cell_body(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        index += 1
    return text[start:index]


def bus_width(text, bus_type):
    match = re.search(r"type\s*\(\s*\"?%s\"?\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)" % re.escape(bus_type), text)
    return int(match.group(1)) if match else 1


# ===============================================================
# Flat netlist
# ===============================================================

class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.parse(path)

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        for statement in statements:
            tokens = [a or b or c for a, b, c in TOKEN.findall(statement + " ")]
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                continue
            if head in ("input", "output", "wire"):
                self.declare(head, tokens[1:])
            elif head == "assign":
                self.assign(tokens[1:])
            elif head == "endmodule":
                continue
            elif len(tokens) > 2 and tokens[2] == "(":
                self.instance(tokens)
            else:
                raise SystemExit("eco_cones: cannot read '%s' in %s" % (" ".join(tokens[:6]), path))

    def declare(self, kind, tokens):
        low = high = None
        names = []
        index = 0
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            index = 5
        for token in tokens[index:]:
            if token != ",":
                names.append(token)
        if kind == "wire":
            return
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            if low is None:
                target.add(name)
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    target.add("%s[%d]" % (name, bit))

    def assign(self, tokens):
        if len(tokens) != 3 or tokens[1] != "=":
            raise SystemExit("eco_cones: cannot read assign %s in %s" % (" ".join(tokens), self.path))
        self.alias[tokens[0]] = tokens[2]

    def instance(self, tokens):
        cell, name = tokens[0], tokens[1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise SystemExit("eco_cones: pin %s of %s" % (pin, name))
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                if tokens[index + 3] == "{":
                    # A bus pin's bits, the highest first
                    close = tokens.index("}", index + 3)
                    bits = [token for token in tokens[index + 4:close] if token != ","]
                    for position, net in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - position)] = net
                    index = close + 2
                    continue
                net = tokens[index + 3]
                if tokens[index + 4] != ")":
                    raise SystemExit("eco_cones: pin %s of %s holds more than one net" % (pin, name))
                pins[pin] = net
                index += 5
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def net_of(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def build(self, cells):
        self.driver = {}
        self.loads = {}
        missing = set()
        for name, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                missing.add(cell_name)
                continue
            for pin, net in pins.items():
                net = self.net_of(net)
                pins[pin] = net
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if missing:
            raise SystemExit("eco_cones: cells without a view: %s" % " ".join(sorted(missing)))
        for port in self.inputs:
            self.driver[self.net_of(port)] = ("", port)
        for port in self.outputs:
            self.loads.setdefault(self.net_of(port), []).append(("", port))


# ===============================================================
# Boundaries, endpoints and values
# ===============================================================

class View:
    """Netlist with the keys of its cone boundaries and endpoints."""

    def __init__(self, netlist, cells, registers):
        self.netlist = netlist
        self.cells = cells
        self.register_key = {}
        for name, (cell_name, _) in netlist.instances.items():
            cell = cells[cell_name]
            if cell.flop:
                self.register_key[name] = registers.get(name, REGISTER_SUFFIX.sub("", name))
        self.instance_of_key = {key: name for name, key in self.register_key.items()}

    def boundary(self, net):
        """Key of a net that starts a cone, or None for a gate's output."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        if name == "":
            return "port:" + pin
        cell = self.cells[self.netlist.instances[name][0]]
        if cell.flop:
            return "register:%s/%s" % (self.register_key[name], pin)
        if cell.macro or cell.clock_gate or not cell.evaluate:
            return "block:%s/%s" % (name, pin)
        return None

    def endpoints(self):
        """Key and net of every point that a cone ends at."""
        points = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            if cell.flop:
                key = self.register_key[name]
                for pin in ("D",):
                    if pin in pins:
                        points["register:%s/%s" % (key, pin)] = pins[pin]
            elif cell.clock_gate:
                for pin in ("ENA", "SE"):
                    if pin in pins:
                        points["block:%s/%s" % (name, pin)] = pins[pin]
            elif cell.macro:
                for pin in cell.inputs:
                    if pin in pins:
                        points["block:%s/%s" % (name, pin)] = pins[pin]
        for port in self.netlist.outputs:
            points["port:" + port] = self.netlist.net_of(port)
        return points

    def values(self, width, seed, nets):
        """Values of nets, as words of random patterns at the boundaries."""
        mask = (1 << width) - 1
        value = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in value:
                    stack.pop()
                    continue
                key = self.boundary(net)
                if key is not None:
                    value[net] = random.Random("%d:%s" % (seed, key)).getrandbits(width)
                    stack.pop()
                    continue
                name, pin = self.netlist.driver[net]
                cell_name, pins = self.netlist.instances[name]
                cell = self.cells[cell_name]
                waiting = [pins[p] for p in cell.inputs if p in pins and pins[p] not in value]
                if waiting:
                    stack.extend(waiting)
                    continue
                inputs = {p: value[pins[p]] if p in pins else 0 for p in cell.inputs}
                outputs = [(p, n) for p, n in pins.items() if p in cell.evaluate]
                for output, output_net in outputs:
                    value[output_net] = eval(cell.evaluate[output], {"MASK": mask}, {"v": inputs})
                stack.pop()
        return value

    def cone(self, net, stops=()):
        """Gates and boundary nets of the fan-in cone of a net."""
        gates, boundaries = [], []
        gate_set = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.boundary(net) is not None or net in stops:
                boundaries.append(net)
                continue
            name, _ = self.netlist.driver[net]
            if name in gate_set:
                continue
            gate_set.add(name)
            gates.append(name)
            cell_name, pins = self.netlist.instances[name]
            for pin in self.cells[cell_name].inputs:
                if pin in pins:
                    stack.append(pins[pin])
        return gates, boundaries


def read_registers(path):
    """Instance name to RTL register name, from synthesis's record."""
    names = {}
    if path is None:
        return names
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0]
    return names


# ===============================================================
# Patch
# ===============================================================

def eco_name(name):
    """Name of a copied gate or net: its module path, then eco1_ and its leaf."""
    path, _, leaf = name.rpartition("/")
    leaf = "eco1_" + leaf.lstrip("_")
    return path + "/" + leaf if path else leaf


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="flat netlist of the routed database")
    parser.add_argument("--new", required=True, help="flat netlist of the new synthesis")
    parser.add_argument("--old-registers", help="register record of the old synthesis")
    parser.add_argument("--new-registers", help="register record of the new synthesis")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip-port", nargs="*", default=[], help="ports that layout rewires, such as scan outputs")
    parser.add_argument("--tcl", required=True, help="patch to write, as calls of the patch stage")
    options = parser.parse_args()

    cells = {}
    read_liberty(options.lib, cells)
    old = Netlist(options.old)
    new = Netlist(options.new)
    old.build(cells)
    new.build(cells)
    old_view = View(old, cells, read_registers(options.old_registers))
    new_view = View(new, cells, read_registers(options.new_registers))

    # Endpoints whose function or boundary changed
    old_points = old_view.endpoints()
    new_points = new_view.endpoints()
    for points in (old_points, new_points):
        for key in list(points):
            if key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], p) for p in options.skip_port):
                del points[key]
    old_keys = {old_view.boundary(net) for net in old.driver} - {None}
    new_keys = {new_view.boundary(net) for net in new.driver} - {None}
    old_values = old_view.values(options.patterns, options.seed, old_points.values())
    new_values = new_view.values(options.patterns, options.seed, new_points.values())

    added_registers = sorted(key for key in new_view.instance_of_key if key not in old_view.instance_of_key)
    removed_registers = sorted(key for key in old_view.instance_of_key if key not in new_view.instance_of_key)
    only_new = new_keys - old_keys
    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            if not key.startswith("register:") or key.rsplit("/", 1)[0][9:] not in added_registers:
                raise SystemExit("eco_cones: new endpoint %s is no new register's" % key)
            changed.append(key)
            continue
        _, boundaries = new_view.cone(net)
        reads_new = any(new_view.boundary(b) in only_new for b in boundaries)
        if reads_new or new_values[net] != old_values[old_points[key]]:
            changed.append(key)
    for key in old_points:
        if key not in new_points and not key.startswith("register:"):
            raise SystemExit("eco_cones: endpoint %s is gone from the new netlist" % key)

    # Nets of the new cones that the routed netlist already computes are
    # taken from it: a net whose patterns equal an old net's, and which
    # reads no new register, stops the copy. Nets that are almost always
    # 0 or 1 are copied, since patterns can't tell such nets apart.
    least_ones = max(1, options.patterns // 128)
    def telling(word):
        ones = bin(word).count("1")
        return least_ones <= ones <= options.patterns - least_ones
    old_by_value = {}
    for net, word in old_values.items():
        if not telling(word):
            continue
        driver = old.driver.get(net)
        plain = driver is not None and (driver[0] == "" or not cells[old.instances[driver[0]][0]].name.startswith(("BUF", "HB")))
        if word not in old_by_value or (plain and not old_by_value[word][1]):
            old_by_value[word] = (net, plain)
    reads_new = {}
    def reads_new_register(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in reads_new:
                stack.pop()
                continue
            key = new_view.boundary(net)
            if key is not None:
                reads_new[net] = key in only_new
                stack.pop()
                continue
            name, _ = new.driver[net]
            cell_name, pins = new.instances[name]
            inputs = [pins[p] for p in cells[cell_name].inputs if p in pins]
            waiting = [n for n in inputs if n not in reads_new]
            if waiting:
                stack.extend(waiting)
                continue
            reads_new[net] = any(reads_new[n] for n in inputs)
            stack.pop()
        return reads_new[start]
    shared = {}
    for key in changed:
        gates, _ = new_view.cone(new_points[key])
        for gate in gates:
            for pin, net in new.instances[gate][1].items():
                if pin in cells[new.instances[gate][0]].outputs and net in new_values:
                    word = new_values[net]
                    if word in old_by_value and not reads_new_register(net):
                        shared[net] = old_by_value[word][0]

    # Cones of the changed endpoints, copied from the new netlist
    copied = []
    copied_set = set()
    boundary_nets = set()
    for key in changed:
        gates, boundaries = new_view.cone(new_points[key], shared)
        for gate in gates:
            if gate not in copied_set:
                copied_set.add(gate)
                copied.append(gate)
        boundary_nets.update(boundaries)

    # A boundary net of the new netlist stands for one of the old:
    # a register's output, a port (behind its buffer), or a block's pin.
    old_net_of = {}
    for net in sorted(boundary_nets):
        if net in shared:
            old_net_of[net] = shared[net]
            continue
        key = new_view.boundary(net)
        kind, _, rest = key.partition(":")
        if kind == "register":
            register, pin = rest.rsplit("/", 1)
            if register in added_registers:
                continue
            instance = old_view.instance_of_key[register]
            old_net_of[net] = old.instances[instance][1][pin]
        elif kind == "port":
            port_net = old.net_of(rest)
            loads = old.loads.get(port_net, [])
            if len(loads) == 1 and loads[0][0] and cells[old.instances[loads[0][0]][0]].name.startswith("BUF"):
                buffer_name = loads[0][0]
                old_net_of[net] = old.instances[buffer_name][1]["Y"]
            else:
                old_net_of[net] = port_net
        elif kind == "block":
            instance, pin = rest.rsplit("/", 1)
            if instance not in old.instances:
                raise SystemExit("eco_cones: block %s is not in the routed netlist" % instance)
            old_net_of[net] = old.instances[instance][1][pin]
        else:
            raise SystemExit("eco_cones: cone of a changed register reads %s" % key)

    def patched_net(net):
        if net in old_net_of:
            return old_net_of[net]
        return eco_name(net)

    old_names = set(old.instances)
    old_nets = set(old.driver) | set(old.loads)
    for gate in copied:
        if eco_name(gate) in old_names:
            raise SystemExit("eco_cones: name %s is taken" % eco_name(gate))

    # Old drivers of the changed endpoints lose those loads; gates that
    # are left without loads are swept, back along their inputs.
    loads = {net: list(pins) for net, pins in old.loads.items()}
    for gate in copied:
        cell_name, pins = new.instances[gate]
        for pin in cells[cell_name].inputs:
            if pin in pins and pins[pin] in old_net_of:
                loads.setdefault(old_net_of[pins[pin]], []).append((eco_name(gate), pin))
    for register in added_registers:
        net = new.instances[new_view.instance_of_key[register]][1]["D"]
        if net in old_net_of:
            loads.setdefault(old_net_of[net], []).append((register, "D"))
    moved = []
    for key in changed:
        kind, _, rest = key.partition(":")
        if key not in old_points:
            continue
        old_net = old_points[key]
        new_net = patched_net(new_points[key])
        if kind == "register":
            register, pin = rest.rsplit("/", 1)
            instance = old_view.instance_of_key[register]
        elif kind == "block":
            instance, pin = rest.rsplit("/", 1)
        else:
            instance, pin = "", rest
        loads[old_net] = [load for load in loads[old_net] if load != (instance, pin)]
        moved.append((instance, pin, new_net, old_net))

    removed = []
    removed_set = set()
    for register in removed_registers:
        instance = old_view.instance_of_key[register]
        removed.append(instance)
        removed_set.add(instance)
    waiting = [net for _, _, _, net in moved]
    for instance in removed:
        waiting.extend(old.instances[instance][1].values())
    while waiting:
        net = waiting.pop()
        live = [load for load in loads.get(net, []) if load[0] not in removed_set]
        if live or net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name == "" or name in removed_set:
            continue
        cell_name, pins = old.instances[name]
        cell = cells[cell_name]
        if not cell.evaluate or cell.flop:
            continue
        if any([l for l in loads.get(pins[p], []) if l[0] not in removed_set] for p in cell.outputs if p in pins):
            continue
        removed.append(name)
        removed_set.add(name)
        for pin in cell.inputs:
            if pin in pins:
                waiting.append(pins[pin])

    # Report
    print("eco_cones: %d endpoints compared on %d patterns, %d changed" % (len(new_points), options.patterns, len(changed)))
    for key in changed:
        state = "new" if key not in old_points else "changed"
        print("  %-8s %s" % (state, key))
    print("eco_cones: %d registers added, %d removed" % (len(added_registers), len(removed_registers)))
    for register in removed_registers:
        print("  removed register %s" % register)
    counts = {}
    for gate in copied:
        counts[new.instances[gate][0]] = counts.get(new.instances[gate][0], 0) + 1
    print("eco_cones: %d nets of the new cones taken from the routed netlist" % len(boundary_nets & set(shared)))
    print("eco_cones: %d gates added" % len(copied))
    for cell_name in sorted(counts):
        print("  %5d %s" % (counts[cell_name], cell_name))
    print("eco_cones: %d cells removed" % (len(removed) - len(removed_registers)))
    for name in removed:
        if name not in [old_view.instance_of_key[r] for r in removed_registers]:
            print("  %s %s" % (old.instances[name][0], name))

    # Patch as calls of the patch stage
    with open(options.tcl, "w") as out:
        out.write("# Patch of %s by the cones of %s\n" % (options.old, options.new))
        out.write("# Written by scripts/eco_cones.py; its calls are those of the patch stage\n\n")
        out.write("# Registers added: name, master of the synthesis, D, output pin and net, clock\n")
        for register in added_registers:
            instance = new_view.instance_of_key[register]
            cell_name, pins = new.instances[instance]
            output = "QN" if "QN" in pins else "Q"
            clock = clock_source(new, cells, pins["CLK"])
            out.write("eco_add_register %s %s %s %s %s %s\n" % (
                tcl_word(instance), cell_name, tcl_word(patched_net(pins["D"])), output,
                tcl_word(patched_net(pins[output])), tcl_word(clock)))
        out.write("\n# Gates added: name, master, pins and nets\n")
        read = set()
        for gate in copied:
            cell_name, pins = new.instances[gate]
            read.update(pins[p] for p in cells[cell_name].inputs if p in pins)
        for register in added_registers:
            read.add(new.instances[new_view.instance_of_key[register]][1]["D"])
        read.update(new_points[key] for key in changed)
        for gate in copied:
            cell_name, pins = new.instances[gate]
            used = {pin: net for pin, net in pins.items() if pin not in cells[cell_name].outputs or net in read}
            words = " ".join("%s %s" % (pin, tcl_word(patched_net(net))) for pin, net in sorted(used.items()))
            out.write("eco_add_gate %s %s {%s}\n" % (tcl_word(eco_name(gate)), cell_name, words))
        out.write("\n# Endpoints moved to their new cones: instance, pin, new net, old net\n")
        for instance, pin, new_net, old_net in moved:
            out.write("eco_move_endpoint %s %s %s %s\n" % (tcl_word(instance), pin, tcl_word(new_net), tcl_word(old_net)))
        out.write("\n# Registers and gates removed\n")
        for register in removed_registers:
            out.write("eco_remove_register %s\n" % tcl_word(old_view.instance_of_key[register]))
        for name in removed:
            if name not in [old_view.instance_of_key[r] for r in removed_registers]:
                out.write("eco_remove_gate %s\n" % tcl_word(name))
        out.write("\neco_summary %d %d %d %d\n" % (len(added_registers), len(copied), len(moved), len(removed)))
    return 0


def clock_source(netlist, cells, net):
    """Port or clock gate that a register's clock comes from."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit("eco_cones: clock net %s has no driver" % net)
        name, pin = driver
        if name == "":
            return "port " + pin
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        if cell.clock_gate:
            return "gate " + name
        if cell_name.startswith(("BUF", "INV")):
            raise SystemExit("eco_cones: clock of a new register passes %s" % name)
        raise SystemExit("eco_cones: clock net %s is driven by %s" % (net, name))


if __name__ == "__main__":
    sys.exit(main())

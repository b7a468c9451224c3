#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import numpy

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)[0-9x]")


START = time.time()


def say(text):
    print(f"eco patch: {time.time() - START:6.1f} s {text}", flush=True)


def fail(text):
    print(f"eco patch: FAIL {text}", flush=True)
    sys.exit(1)


# Cell pin directions
def read_directions(lef_files):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                    else:
                        inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, inputs


# Cell functions
# Each output pin's Liberty function becomes a function of numpy words, so
# that both netlists can be simulated on the same random patterns.
WORDS = 64


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
                    body = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if body.strip() in ("0", "1"):
                        body = f"numpy.full(WORDS, numpy.uint64({'0' if body.strip() == '0' else '0xFFFFFFFFFFFFFFFF'}))"
                    functions.setdefault(cell, {})[pin] = (names, eval(f"lambda {', '.join(names)}: {body}",
                                                                       {"numpy": numpy, "WORDS": WORDS}))
    return functions


def seeded(*key):
    return numpy.random.default_rng(int(hashlib.sha1(repr(key).encode()).hexdigest()[:16], 16))


def random_words(key):
    """Patterns of a register or port bit, in four groups of 1,024

    Uniform bits reach saturation nearly always in wide arithmetic and hold
    resets and flushes half the time, so the other groups give each bus a
    small signed value (bits above a random position repeat that position's
    bit) and single bits a bias toward 1, toward 0 and none.
    """
    group = WORDS // 4
    name = key[1] if len(key) > 1 else ""
    match = re.match(r"^(.*)\[(\d+)\]", name.split("$")[0])
    words = [seeded("uniform", key).integers(0, 2 ** 64, size=group, dtype=numpy.uint64)]
    for number, bias in enumerate((0.85, 0.15, 0.5)):
        if match:
            bus, index = match.group(1), int(match.group(2))
            top = seeded("top", number, bus).integers(0, 20, size=group * 64)
            bits = seeded("bits", number, bus).random((21, group * 64)) < 0.5
            chosen = bits[numpy.minimum(index, top), numpy.arange(group * 64)]
        else:
            chosen = seeded("single", number, key).random(group * 64) < bias
        words.append(numpy.packbits(chosen.astype(numpy.uint8), bitorder="little").view(numpy.uint64))
    return numpy.concatenate(words)


# Verilog netlist reader
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


def tokens_of(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.cells = []


def constant_bits(token):
    size, rest = token.split("'")
    base = rest[0]
    digits = rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [("const", (value >> bit) & 1) for bit in reversed(range(int(size)))]


def read_netlist(path):
    with open(path) as netlist:
        tokens = tokens_of(netlist.read())
    modules = {}
    position = 0

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def peek():
        return tokens[position]

    def bits_of(module, name):
        low, high = module.widths.get(name, (0, 0))
        if (low, high) == (None, None):
            return [name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = plain(token)
        if peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                take()
                step = 1 if high >= low else -1
                return [f"{name}[{index}]" for index in range(high, low - step, -step)]
            take()
            return [f"{name}[{high}]"]
        if name in module.widths and module.widths[name] != (None, None):
            return bits_of(module, name)
        return [name]

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        module = Module(plain(take()))
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = (None, None)
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (low, high)
                while True:
                    name = plain(take())
                    module.widths[name] = width
                    if token != "wire":
                        module.ports.append((token, name))
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                module.cells.append(("=assign", None, {"left": left, "right": right}))
                continue
            cell_type = plain(token)
            if peek() == "#":
                fail(f"parameters on {cell_type} in {module.name} are not handled")
            instance = plain(take())
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    fail(f"unparsed connection '{token}' of {instance} in {module.name}")
                pin = plain(take())
                take()
                if peek() == ")":
                    bits = []
                else:
                    bits = expression(module)
                take()
                pins[pin] = bits
            take()
            module.cells.append((cell_type, instance, pins))
        for direction, name in module.ports:
            module.widths.setdefault(name, (None, None))
        modules[module.name] = module
    return modules


# Flattening into leaf cells and global nets
class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = {}

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        if a[0] == "const":
            self.parent[b] = a
        else:
            self.parent[a] = b


def flatten(modules, top):
    flat = Flat()
    if top not in modules:
        fail(f"no module {top} in the netlist")

    def node(path, bit):
        if isinstance(bit, tuple):
            return bit
        return ("net", path + bit)

    def port_bits(module):
        bits = {}
        for direction, name in module.ports:
            low, high = module.widths[name]
            if (low, high) == (None, None):
                bits[name] = [name]
            else:
                step = 1 if high >= low else -1
                bits[name] = [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return bits

    stack = [(top, "")]
    while stack:
        name, path = stack.pop()
        module = modules[name]
        for cell_type, instance, pins in module.cells:
            if cell_type == "=assign":
                for left, right in zip(pins["left"], pins["right"]):
                    flat.join(node(path, left), node(path, right))
                continue
            if cell_type in modules:
                child = modules[cell_type]
                child_path = f"{path}{instance}/"
                formal = port_bits(child)
                for pin, bits in pins.items():
                    if pin not in formal:
                        fail(f"{instance} connects {pin}, which {cell_type} lacks")
                    if len(bits) != len(formal[pin]):
                        fail(f"{instance}.{pin} has {len(bits)} bits for {len(formal[pin])}")
                    for inner, outer in zip(formal[pin], bits):
                        flat.join(node(child_path, inner), node(path, outer))
                stack.append((cell_type, child_path))
                continue
            leaf = f"{path}{instance}"
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = node(path, bits[0])
                    continue
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = node(path, bit)
            flat.cells[leaf] = (cell_type, connections)
    top_ports = port_bits(modules[top])
    directions = {name: direction for direction, name in modules[top].ports}
    return flat, top_ports, directions


class Design:
    """A flattened netlist with drivers and structural hashes"""

    def __init__(self, path, top, outputs, inputs):
        say(f"reading {path}")
        modules = read_netlist(path)
        flat, ports, directions = flatten(modules, top)
        self.cells = flat.cells
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        self.port_nets = {}
        for name, bits in ports.items():
            for bit in bits:
                net = flat.find(("net", bit))
                self.port_nets[bit] = (directions[name], net)
                if directions[name] == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        for leaf, (cell_type, connections) in self.cells.items():
            if cell_type not in outputs and cell_type not in inputs:
                fail(f"no LEF macro for cell type {cell_type} of {leaf}")
            resolved = {}
            for pin, raw in connections.items():
                net = flat.find(raw)
                resolved[pin] = net
                if pin in outputs[cell_type]:
                    if net in self.driver and net[0] != "const":
                        fail(f"net {net[1]} has two drivers, {self.driver[net]} and {leaf}/{pin}")
                    self.driver[net] = (leaf, pin)
                else:
                    self.loads[net].append((leaf, pin))
            self.pins[leaf] = resolved
        self.hashes = {}
        self.alias = {}
        self.sequential = {leaf for leaf, (cell_type, _) in self.cells.items()
                           if SEQUENTIAL.match(cell_type) or cell_type not in outputs
                           or not is_standard(cell_type)}
        say(f"{len(self.cells)} leaf cells, {len(self.sequential)} registers, gates and blocks")

    def cell_type(self, leaf):
        return self.cells[leaf][0]

    def net_hash(self, net):
        if net in self.hashes:
            return self.hashes[net]
        order = [net]
        while order:
            current = order[-1]
            if current in self.hashes:
                order.pop()
                continue
            if current[0] == "const":
                self.hashes[current] = digest(("const", current[1]))
                order.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.hashes[current] = digest(("open",))
                order.pop()
                continue
            leaf, pin = source
            if leaf == "port":
                self.hashes[current] = digest(("port", pin))
                order.pop()
                continue
            if leaf in self.sequential:
                self.hashes[current] = digest(("register", self.alias.get(leaf, leaf), pin))
                order.pop()
                continue
            cell_type = self.cell_type(leaf)
            inputs = sorted((p, n) for p, n in self.pins[leaf].items() if p not in self.outputs[cell_type])
            waiting = [n for p, n in inputs if n not in self.hashes]
            if waiting:
                order.extend(waiting)
                continue
            function = base_function(cell_type)
            if BUFFER.match(function) and len(inputs) == 1:
                self.hashes[current] = self.hashes[inputs[0][1]]
            else:
                self.hashes[current] = digest((function, pin, tuple((p, self.hashes[n]) for p, n in inputs)))
            order.pop()
        return self.hashes[net]


    def leaf_key(self, net):
        if net[0] == "const":
            return ("const", net[1])
        source = self.driver.get(net)
        if source is None:
            return ("open",)
        leaf, pin = source
        if leaf == "port":
            return ("port", pin)
        if leaf in self.sequential:
            return ("register", self.alias.get(leaf, leaf), pin)
        return None

    def signature(self, net, functions):
        if not hasattr(self, "signatures"):
            self.signatures = {}
        order = [net]
        while order:
            current = order[-1]
            if current in self.signatures:
                order.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    value = numpy.full(WORDS, numpy.uint64(0 if key[1] == 0 else 0xFFFFFFFFFFFFFFFF))
                elif key[0] == "open":
                    value = numpy.zeros(WORDS, dtype=numpy.uint64)
                else:
                    value = random_words(key)
                self.signatures[current] = value
                order.pop()
                continue
            leaf, pin = self.driver[current]
            cell_type = self.cell_type(leaf)
            waiting = [n for p, n in self.pins[leaf].items()
                       if p not in self.outputs[cell_type] and n not in self.signatures]
            if waiting:
                order.extend(waiting)
                continue
            if cell_type not in functions or pin not in functions[cell_type]:
                fail(f"no Liberty function for {cell_type}/{pin}")
            names, function = functions[cell_type][pin]
            arguments = [self.signatures[self.pins[leaf][name]] for name in names]
            self.signatures[current] = function(*arguments)
            order.pop()
        return self.signatures[net]

    def cone(self, net):
        cells = set()
        leaves = set()
        order = [net]
        seen = set()
        while order:
            current = order.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf_key(current) is not None:
                leaves.add(current)
                continue
            leaf, pin = self.driver[current]
            cells.add(leaf)
            cell_type = self.cell_type(leaf)
            for p, n in self.pins[leaf].items():
                if p not in self.outputs[cell_type]:
                    order.append(n)
        return cells, leaves


# Proof of equal functions
# Each pair is a base net and a revised net over the same registers and
# ports. Yosys proves them by local SAT (equiv_simple); an unproven pair
# counts as different.
def prove(pairs, base, revised, liberty_files, folder):
    if not pairs:
        return set()
    say(f"proving {len(pairs)} pairs of equal functions")
    leaves = {}
    modules = {}
    for role, design, index in (("gold", base, 0), ("gate", revised, 1)):
        lines = []
        cells = set()
        wire_of = {}
        outputs = []
        for number, pair in enumerate(pairs):
            net = pair[index]
            inverted = role == "gold" and len(pair) > 2 and pair[2]
            members, ends = design.cone(net)
            cells |= members
            for end in ends:
                key = design.leaf_key(end)
                leaves.setdefault(key, f"leaf_{len(leaves)}")
                wire_of[end] = leaves[key]
            outputs.append((number, net, inverted))
        # Name inner wires by role, since equiv_make pairs wires of one name
        for leaf in sorted(cells):
            for pin, net in design.pins[leaf].items():
                if net not in wire_of:
                    wire_of[net] = f"{role}_w{len(wire_of)}"
        modules[role] = (design, cells, wire_of, outputs)
    text = []
    for role, (design, cells, wire_of, outputs) in modules.items():
        ports = [f"input {name}" for name in sorted(set(leaves.values()))]
        ports += [f"output out_{number}" for number, net, inverted in outputs]
        text.append(f"module {role} ({', '.join(ports)});")
        inner = sorted(set(wire_of.values()) - set(leaves.values()))
        for name in inner:
            text.append(f"  wire {name};")
        for count, leaf in enumerate(sorted(cells)):
            connections = ", ".join(f".{pin}({wire_of[net]})" for pin, net in sorted(design.pins[leaf].items()))
            text.append(f"  {design.cell_type(leaf)} {role}_{count} ({connections});")
        for number, net, inverted in outputs:
            text.append(f"  assign out_{number} = {'~' if inverted else ''}{wire_of[net]};")
        text.append("endmodule")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "cones.v")
    with open(source, "w") as cones:
        cones.write("\n".join(text) + "\n")
    status = os.path.join(folder, "equiv_status.txt")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files)
    script += f" read_verilog {source}; flatten; opt_clean; equiv_make gold gate equiv;"
    script += f" hierarchy -top equiv; equiv_simple -short; tee -o {status} equiv_status"
    log = os.path.join(folder, "yosys.log")
    with open(log, "w") as output:
        try:
            result = subprocess.run(["yosys", "-p", script], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=900)
        except subprocess.TimeoutExpired:
            say(f"the proof did not end in 900 s, so no pair counts as proved")
            return set(range(len(pairs)))
    if result.returncode != 0:
        fail(f"yosys stopped while proving, see {log}")
    with open(status) as report:
        lines = report.read()
    if "Found" not in lines:
        fail(f"no equiv_status in {status}")
    unproven = set()
    for number in re.findall(r"\\out_(\d+)_gold", lines):
        unproven.add(int(number))
    say(f"{len(pairs) - len(unproven)} pairs proved equal, {len(unproven)} not")
    return unproven


def is_standard(cell_type):
    return "_ASAP7_75t_" in cell_type


def base_function(cell_type):
    stem = cell_type.split("_ASAP7_75t_")[0]
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+f?)(DC)?$", "", stem)


def digest(value):
    return hashlib.sha1(repr(value).encode()).hexdigest()


def remap_for_area(gates, registers, reconnections, liberty_files, folder):
    if not gates:
        return gates
    produced = {reference[1] for _, _, _, reference, _ in gates}
    consumed_outside = set()
    for _, _, connections, _ in registers:
        for pin, source in connections.items():
            if source[0] == "new" and source[1] in produced and pin != "QN":
                consumed_outside.add(source[1])
    for _, _, source in reconnections:
        if source[0] == "new" and source[1] in produced:
            consumed_outside.add(source[1])
    inputs = {}
    for _, _, _, _, connections in gates:
        for source in connections.values():
            if source[0] == "new" and source[1] in produced:
                continue
            inputs.setdefault(tuple(source), f"source_{len(inputs)}")
    outputs = sorted(consumed_outside)
    lines = [f"module cone ({', '.join([f'input {name}' for name in inputs.values()] + [f'output {name}' for name in outputs])});"]
    for name in sorted(produced - set(outputs)):
        lines.append(f"  wire {name};")

    def wire(source):
        if source[0] == "new" and source[1] in produced:
            return source[1]
        return inputs[tuple(source)]

    for number, (leaf, cell_type, pin, reference, connections) in enumerate(gates):
        pins = [f".{pin}({reference[1]})"] + [f".{p}({wire(source)})" for p, source in connections.items()]
        lines.append(f"  {cell_type} gate_{number} ({', '.join(pins)});")
    lines.append("endmodule")
    work = os.path.join(folder, "area")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "cone.v"), "w") as cone:
        cone.write("\n".join(lines) + "\n")

    # Map for the fewest cells
    # The ECO's limit counts gates, so ABC maps on copies of the RVT views
    # that add 10 um2 to every cell's area: the count decides, and the real
    # area only between equal counts (with unit areas ABC took CKINVDCx10
    # for an inverter). On R37's top, ECO 2's cone took 157 cells mapped
    # for area and 147 so.
    def counted(match):
        return f"{match.group(1)}{float(match.group(2)) + 10:.5f}"

    mapping = []
    for path in liberty_files:
        if "_RVT_" not in path:
            continue
        with open(path) as source:
            text = re.sub(r"^(\s*area\s*:\s*)([0-9.eE+-]+)", counted, source.read(), flags=re.M)
        unit = os.path.join(work, "unit_" + os.path.basename(path))
        with open(unit, "w") as copy:
            copy.write(text)
        mapping.append(unit)
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files)
    script += f" read_verilog {work}/cone.v; hierarchy -top cone; flatten; opt -purge; techmap; opt;"
    script += " abc " + " ".join(f"-liberty {path}" for path in mapping)
    script += " -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFF*"
    script += " -script +strash;&get,-n;&fraig,-x;&put;dc2;strash;&get,-n;&dch,-f;&nf,-R,1000;&put;"
    script += f" opt_clean -purge; stat; write_verilog -noattr -noexpr {work}/mapped.v"
    with open(os.path.join(work, "yosys.log"), "w") as log:
        result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say(f"the area mapping stopped, see {work}/yosys.log, so the delay mapping stands")
        return gates
    modules = read_netlist(os.path.join(work, "mapped.v"))
    mapped = modules.get("cone")
    if mapped is None:
        fail(f"no module cone in {work}/mapped.v")
    sources = {name: list(source) for source, name in inputs.items()}
    net_of = {}
    counter = 0

    def reference_of(bit):
        nonlocal counter
        if isinstance(bit, tuple):
            return ("const", bit[1])
        if bit in sources:
            return tuple(sources[bit])
        if bit in outputs:
            return ("new", bit)
        if bit not in net_of:
            counter += 1
            net_of[bit] = ("new", f"eco_area_net_{counter}")
        return net_of[bit]

    # Name the cone in the deepest module that holds all its gates
    modules = os.path.commonprefix([leaf.split("/")[:-1] for leaf, _, _, _, _ in gates])
    prefix = "".join(f"{module}/" for module in modules)
    remapped = []
    assigns = []
    for cell_type, instance, pins in mapped.cells:
        if cell_type == "=assign":
            assigns.append(pins)
            continue
        output_pins = [pin for pin in pins if pin in ("Y", "CON", "SN", "H", "L", "QN")]
        if len(output_pins) != 1:
            say(f"area mapping gave {cell_type} with outputs {output_pins}, so the delay mapping stands")
            return gates
        pin = output_pins[0]
        connections = {p: reference_of(bits[0]) for p, bits in sorted(pins.items()) if p != pin}
        remapped.append((f"{prefix}area_{len(remapped)}", cell_type, pin, reference_of(pins[pin][0]), connections))
    if assigns:
        say("area mapping left assignments between nets, so the delay mapping stands")
        return gates
    say(f"area mapping of the new cone: {len(remapped)} cells against {len(gates)}")
    return remapped if len(remapped) < len(gates) else gates


# Instances of the base database
def read_instances(path):
    say(f"reading the instances of {path}")
    names = set()
    cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                names.add(plain(match.group(2)))
    if not names:
        fail(f"no instances in {path}")
    say(f"{len(names)} instances in the base database")
    return names


# Patch
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--existing", required=True, help="netlist written from the base database")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "fakeram_256x128.lef")] + arguments.lef
    for path in lefs:
        if not os.path.exists(path):
            fail(f"missing LEF {path}")
    outputs, inputs = read_directions(lefs)

    base = Design(arguments.base, arguments.top, outputs, inputs)
    revised = Design(arguments.revised, arguments.top, outputs, inputs)

    # Index the base nets by function
    # Each hash keeps its base drivers that the database still holds, ports
    # first and buffers last, so that the database net is found from a pin.
    say("hashing the base netlist")
    existing = read_instances(arguments.existing)
    known = defaultdict(list)
    for net, (leaf, pin) in sorted(base.driver.items(), key=lambda item: str(item)):
        value = base.net_hash(net)
        if leaf == "port":
            known[value].insert(0, ("port", pin))
        elif leaf in existing:
            if BUFFER.match(base_function(base.cell_type(leaf))):
                known[value].append(("pin", leaf, pin))
            else:
                known[value].insert(len([k for k in known[value] if k[0] == "port"]), ("pin", leaf, pin))
    known[digest(("const", 0))] = [("const", 0)]
    known[digest(("const", 1))] = [("const", 1)]
    known = {value: candidates[0] for value, candidates in known.items() if candidates}

    # Simulate both netlists on the same random patterns
    say("reading the cell functions")
    liberty = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM",
                                            "asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*")))
    liberty = [path for path in liberty if re.search(r"_(AO|INVBUF|OA|SIMPLE)_", path)]
    if len(liberty) != 12:
        fail(f"found {len(liberty)} of the 12 Liberty files of the combinational cells")
    functions = read_functions(liberty)
    folder = os.path.dirname(os.path.abspath(arguments.output))
    plain_liberty = []
    for path in liberty:
        target = os.path.join(folder, "liberty", os.path.basename(path).replace(".gz", ""))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if not os.path.exists(target):
            with gzip.open(path, "rt") as source, open(target, "w") as copy:
                copy.write(source.read())
        plain_liberty.append(target)

    def same(base_net, revised_net):
        return numpy.array_equal(base.signature(base_net, functions), revised.signature(revised_net, functions))

    # Pair the registers that synthesis named afresh
    # A register of either netlist without a namesake is paired with one of
    # the other by its clock and the signature of its data input, over rounds,
    # since a pair can reveal the next.
    unpaired_base = sorted(leaf for leaf in set(base.sequential) - set(revised.sequential)
                           if "D" in base.pins[leaf])

    # Pair first by the register's name without the cell suffix that synthesis appends, which
    # changes with the reset and enable that it infers
    def stem(name):
        return name.split("$")[0]

    stems = defaultdict(list)
    for leaf in unpaired_base:
        stems[stem(leaf)].append(leaf)
    found = 0
    for leaf in sorted(revised.sequential):
        if leaf in base.cells or "D" not in revised.pins[leaf] or "$" not in leaf:
            continue
        candidates = stems.get(stem(leaf), [])
        if len(candidates) == 1 and candidates[0] not in revised.alias.values():
            revised.alias[leaf] = candidates[0]
            found += 1
    if found:
        say(f"paired {found} registers by name")
    for round_number in range(6):
        unpaired_revised = [leaf for leaf in sorted(revised.sequential)
                            if leaf not in base.cells and leaf not in revised.alias and "D" in revised.pins[leaf]]
        paired = set(revised.alias.values())
        index = {}
        for leaf in unpaired_base:
            if leaf in paired:
                continue
            key = (base_function(base.cell_type(leaf)), base.net_hash(base.pins[leaf]["CLK"]),
                   base.signature(base.pins[leaf]["D"], functions).tobytes())
            index.setdefault(key, leaf)
        found = 0
        for leaf in unpaired_revised:
            key = (base_function(revised.cell_type(leaf)), revised.net_hash(revised.pins[leaf]["CLK"]),
                   revised.signature(revised.pins[leaf]["D"], functions).tobytes())
            if key in index and index[key] not in paired:
                revised.alias[leaf] = index[key]
                paired.add(index[key])
                found += 1
        revised.hashes = {}
        revised.signatures = {}
        if not found:
            break
        say(f"paired {found} renamed registers in round {round_number + 1}")

    # Compare every register, gate and block input and every output port
    # An input whose signature over 4,096 random patterns is unchanged keeps
    # its base cone. SAT on the dot products' cones did not end, so those
    # inputs are left to the sign-off's equivalence check of the whole
    # revised netlist.
    say("comparing register inputs and output ports")
    changed = []
    added = []
    sinks = []
    for leaf in sorted(revised.sequential):
        cell_type = revised.cell_type(leaf)
        counterpart = revised.alias.get(leaf, leaf)
        if counterpart not in base.cells:
            added.append(leaf)
            continue
        if base_function(base.cell_type(counterpart)) != base_function(cell_type):
            fail(f"{leaf} changes from {base.cell_type(counterpart)} to {cell_type}, which is not handled")
        for pin, net in revised.pins[leaf].items():
            if pin not in outputs[cell_type]:
                sinks.append((counterpart, pin, net, base.pins[counterpart].get(pin)))
    for bit, (direction, net) in sorted(revised.port_nets.items()):
        if direction != "output":
            continue
        old = base.port_nets.get(bit)
        if old is None:
            fail(f"new output port {bit} is not handled")
        sinks.append(("port", bit, net, old[1]))
    for leaf, pin, net, old in sinks:
        if old is None:
            fail(f"{leaf}/{pin} is new, which is not handled")
        if base.net_hash(old) == revised.net_hash(net):
            continue
        if pin == "CLK":
            fail(f"the clock of {leaf} changes, which is not handled")
        if not same(old, net):
            changed.append((leaf, pin, net))
    kept = set(revised.alias.get(leaf, leaf) for leaf in revised.sequential)
    removed = sorted(set(base.sequential) - kept)
    if removed:
        say(f"{len(removed)} base registers have no counterpart and stay as they are: {' '.join(removed[:8])}")
    say(f"{len(changed)} changed inputs, {len(added)} new registers")

    # Find base nets by signature
    # A signature that is nearly constant says little, so those nets are
    # matched by structure alone.
    by_signature = {}
    for net, (leaf, pin) in sorted(base.driver.items(), key=lambda item: str(item)):
        if leaf != "port" and leaf not in existing:
            continue
        words = base.signature(net, functions)
        ones = sum(bin(int(word)).count("1") for word in words)
        if WORDS * 64 // 50 < ones < WORDS * 64 - WORDS * 64 // 50:
            by_signature.setdefault(words.tobytes(), (net, False))
            by_signature.setdefault((~words).tobytes(), (net, True))

    # Collect the new gates behind each changed input
    # Matches by signature alone are proved after each collection, and a
    # collection is repeated without the matches that failed. A refused net
    # can expose a false match deeper in its cone: ECO 2 on R37's top needed
    # seven collections, each with one pair that its 4,096 patterns had not
    # told apart. Every failed collection refuses at least one more net, so
    # the bound only stops a runaway.
    refused = set()
    limit = 40
    for attempt in range(limit):
        new_nets = {}
        gates = []
        provisional = {}
        counter = 0

        def realize(net):
            nonlocal counter
            value = revised.net_hash(net)
            if value in known:
                return known[value]
            if net in new_nets:
                return new_nets[net]
            source = revised.driver.get(net)
            if source is None:
                fail(f"net {net[1]} of the revised netlist has no driver")
            leaf, pin = source
            if leaf == "port":
                fail(f"input port {pin} is new, which is not handled")
            if leaf not in revised.sequential and net not in refused:
                found = by_signature.get(revised.signature(net, functions).tobytes())
                if found is not None:
                    match, inverted = found
                    provisional[net] = (match, inverted)
                    if not inverted:
                        reference = base_reference(match)
                        new_nets[net] = reference
                        return reference
                    counter += 1
                    reference = ("new", f"eco_net_{counter}")
                    new_nets[net] = reference
                    gates.append((f"{leaf}_inverse", "INVx1_ASAP7_75t_R", "Y", reference,
                                  {"A": base_reference(match)}))
                    return reference
            counter += 1
            reference = ("new", f"eco_net_{counter}")
            new_nets[net] = reference
            if leaf in revised.sequential:
                return reference
            cell_type = revised.cell_type(leaf)
            connections = {}
            for input_pin, input_net in sorted(revised.pins[leaf].items()):
                if input_pin in outputs[cell_type]:
                    continue
                connections[input_pin] = realize(input_net)
            gates.append((leaf, cell_type, pin, reference, connections))
            return reference

        def base_reference(net):
            leaf, pin = base.driver[net]
            if leaf == "port":
                return ("port", pin)
            return ("pin", leaf, pin)

        registers = []
        for leaf in added:
            cell_type = revised.cell_type(leaf)
            if not cell_type.startswith("DFFHQN"):
                fail(f"new register {leaf} of type {cell_type} is not handled")
            connections = {}
            for pin, net in sorted(revised.pins[leaf].items()):
                if pin in outputs[cell_type]:
                    connections[pin] = realize(net)
            for pin, net in sorted(revised.pins[leaf].items()):
                if pin not in outputs[cell_type] and pin != "CLK":
                    connections[pin] = realize(net)
            clock = revised.net_hash(revised.pins[leaf]["CLK"])
            peers = sorted(other for other in base.sequential
                           if "CLK" in base.pins[other] and base.net_hash(base.pins[other]["CLK"]) == clock
                           and base.cell_type(other).startswith("DFF") and other in existing)
            if not peers:
                fail(f"no base register shares the clock of new register {leaf}")
            prefix = leaf.rsplit("/", 1)[0] + "/" if "/" in leaf else ""
            near = [peer for peer in peers if peer.startswith(prefix)] or peers
            registers.append((leaf, cell_type, connections, near[:50]))
        reconnections = []
        for leaf, pin, net in changed:
            reconnections.append((leaf, pin, realize(net)))

        pairs = [(match, net, inverted) for net, (match, inverted) in provisional.items()]
        failed = prove(pairs, base, revised, plain_liberty, os.path.join(folder, f"proof_cones_{attempt}"))
        if not failed:
            break
        refused |= {pairs[number][1] for number in failed}
    else:
        fail(f"signature matches still failed their proofs after {limit} collections")

    # Map the new gates again for area
    # The revised netlist was mapped for delay as a whole. Its new cone alone,
    # between the base nets and registers it reads and the nets that the
    # registers and reconnected pins take, is mapped again for area, and kept
    # where it has fewer cells.
    gates = remap_for_area(gates, registers, reconnections, plain_liberty, folder)

    # Write the edits
    # The database escapes the brackets in every instance name.
    def database_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def text_of(source):
        if source[0] == "pin":
            return f"pin {database_name(source[1])} {source[2]}"
        return " ".join(str(x) for x in source)

    with open(arguments.output, "w") as edits:
        edits.write("# Generated by flow/eco/patch.py from\n")
        edits.write(f"# {arguments.base} and {arguments.revised}\n")
        names = {reference[1] for reference in new_nets.values() if reference[0] == "new"}
        names |= {reference[1] for _, _, _, reference, _ in gates}
        for name in sorted(names):
            edits.write(f"net {name}\n")
        for leaf, cell_type, pin, reference, connections in gates:
            edits.write(f"gate {database_name(leaf)} {cell_type} {pin} {reference[1]}\n")
            for input_pin, source in connections.items():
                edits.write(f"input {database_name(leaf)} {input_pin} {text_of(source)}\n")
        for leaf, cell_type, connections, peers in registers:
            edits.write(f"register {database_name(leaf)} {cell_type} {' '.join(database_name(p) for p in peers)}\n")
            for pin, source in connections.items():
                edits.write(f"input {database_name(leaf)} {pin} {text_of(source)}\n")
        for leaf, pin, source in reconnections:
            name = leaf if leaf == "port" else database_name(leaf)
            edits.write(f"reconnect {name} {pin} {text_of(source)}\n")
    say(f"{len(gates)} new gates, {len(registers)} new registers, {len(reconnections)} reconnected inputs, "
        f"{len(provisional)} nets matched by proof")
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()

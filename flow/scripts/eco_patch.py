#!/usr/bin/env python3
# ===========================================================================
# eco_patch.py  Functional patch from a resynthesized netlist
# ===========================================================================
"""Derive a functional ECO patch for a routed database.

    eco_patch.py --new NEW.v --old OLD.v --def OLD.def --liberty LIB.. --top TOP --tcl PATCH.tcl --report OUT

NEW.v is the netlist synthesized from the changed RTL and OLD.v the routed
database's netlist (write_verilog, without physical cells). Both are
simulated with the same weighted random values on every register state,
input port and macro output, which proposes the pairs of nets that are
equal. Yosys's SAT-based equivalence then proves or refutes each pair, first
at every end point (register and macro inputs, clock gate enables, output
ports) and then at the cut points. For each end point that is not proved
equal, the fan-in cone of the new netlist is copied, and the copy stops at
every net that the old netlist is proved to compute already (the same
function, or its complement through an inverter). The old drivers of the changed end points are then
swept where nothing else reads them. The patch is written as a Tcl script
of database commands, and the report lists the end points, the cells added
and the cells removed.
"""

import argparse
import gzip
import hashlib
import subprocess
import tempfile
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH_SEGMENTS = 24
SEGMENT_BITS = 512
WIDTH = WIDTH_SEGMENTS * SEGMENT_BITS
MASK = (1 << WIDTH) - 1
SKIPPED_PINS = re.compile(r"^(SE|SI|scan_in|scan_en|scan_out)(\[|$)")
SKIPPED_PORTS = re.compile(r"^scan_out(\[|$)")
MIN_ONES = 16


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None

    @property
    def sequential(self):
        return self.state is not None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = Cell(name)
            state = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if state:
                cell.state = (state.group(2), state.group(3))
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", top_level(pin_body))
                if not direction:
                    continue
                function = re.search(r"(?:^|[\s;])function\s*:\s*\"([^\"]*)\"", top_level(pin_body))
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise SystemExit("eco_patch: unbalanced braces in a Liberty file")


def top_level(body):
    """The part of a group's body outside its inner groups."""
    out, depth = [], 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


class Expression:
    """A Liberty function, parsed once and evaluated on bit vectors."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise SystemExit(f"eco_patch: cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise SystemExit("eco_patch: unbalanced parentheses in a function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise SystemExit(f"eco_patch: unexpected {token!r} in a function")
        return ("var", token)

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return self.evaluate(values, node[1]) ^ MASK
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[()\[\]{}.,;:=]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    words = tokens_of(Path(path).read_text())
    netlist = Netlist()
    index = 0
    inside = False
    while index < len(words):
        word = words[index]
        if word == "module":
            name = clean(words[index + 1])
            inside = name == top
            index = words.index(";", index) + 1
            continue
        if word == "endmodule":
            inside = False
            index += 1
            continue
        end = words.index(";", index)
        statement = words[index:end]
        index = end + 1
        if not inside:
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [clean(word) for word in rest if word != ","]:
                if width:
                    netlist.ranges[name] = width
                if head != "wire":
                    netlist.ports[name] = head
        elif head == "assign":
            equal = statement.index("=")
            netlist.assigns.append((bits_of(statement[1:equal], netlist), bits_of(statement[equal + 1:], netlist)))
        else:
            master, name = head, clean(statement[1])
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth, start = 0, position + 2
                    for cursor in range(start, len(statement)):
                        if statement[cursor] == "(":
                            depth += 1
                        elif statement[cursor] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    pins[pin] = bits_of(statement[start + 1:cursor], netlist)
                    position = cursor + 1
                else:
                    position += 1
            netlist.instances[name] = (master, pins)
    if not netlist.ports:
        raise SystemExit(f"eco_patch: no module {top} in {path}")
    return netlist


def bits_of(words, netlist):
    """Bit nets of an expression, most significant first."""
    words = [word for word in words if word not in ("{", "}")]
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == ",":
            position += 1
            continue
        constant = re.match(r"(\d+)'([bB])([01_]+)$", word)
        if constant:
            bits.extend("1'b" + digit for digit in constant.group(3).replace("_", "").zfill(int(constant.group(1))))
            position += 1
            continue
        if re.match(r"\d+'", word):
            raise SystemExit(f"eco_patch: constant {word} is not supported")
        name = clean(word)
        if position + 1 < len(words) and words[position + 1] == "[":
            if words[position + 3] == ":":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                position += 6
            else:
                bits.append(f"{name}[{words[position + 2]}]")
                position += 4
            continue
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
class Model:
    """Drivers, loads and values of one netlist."""

    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.functions = {}
        self.seed = seed

        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if cell and pin in cell.outputs:
                        self.set_driver(bit, (name, pin_bit))
                    elif cell and pin in cell.inputs:
                        self.loads[bit].append((name, pin_bit))
                    elif not cell:
                        self.loads[bit].append((name, pin_bit))
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.set_driver(bit, ("port", bit))
                else:
                    self.loads[bit].append(("port", bit))
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.set_driver(target, ("assign", source))
                self.loads[source].append(("assign", target))

        # Macro pins that drive a net that nothing else drives
        for name, (master, pins) in netlist.instances.items():
            if master in cells:
                continue
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if bit not in self.driver and not bit.startswith("1'b"):
                        self.set_driver(bit, (name, pin_bit))
                        self.loads[bit].remove((name, pin_bit))

    def port_bits(self, port):
        if port in self.netlist.ranges:
            high, low = self.netlist.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def set_driver(self, bit, driver):
        if bit in self.driver and self.driver[bit] != driver:
            raise SystemExit(f"eco_patch: net {bit} has two drivers, {self.driver[bit]} and {driver}")
        self.driver[bit] = driver

    def free_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        value = 0
        for segment in range(WIDTH_SEGMENTS):
            level = generator.choice((1, 1, 2, -2, 4, -4, 6, -6)) if segment else 1
            word = generator.getrandbits(SEGMENT_BITS)
            for _ in range(abs(level) - 1):
                word &= generator.getrandbits(SEGMENT_BITS)
            if level < 0:
                word ^= (1 << SEGMENT_BITS) - 1
            value |= word << (segment * SEGMENT_BITS)
        return value

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].outputs[pin]
            self.functions[key] = Expression(text) if text is not None else None
        return self.functions[key]

    def boundary_key(self, bit):
        """The free variable that a net is, or None for a gate's output."""
        driver = self.driver.get(bit)
        if bit.startswith("1'b"):
            return None
        if driver is None:
            raise SystemExit(f"eco_patch: net {bit} has no driver")
        name, pin = driver
        if name == "port":
            return ("port", pin)
        if name == "assign":
            return None
        master = self.netlist.instances[name][0]
        cell = self.cells.get(master)
        if cell is None or self.function(master, pin) is None:
            return ("pin", name, pin)
        return None

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            key = self.boundary_key(current)
            if key is not None:
                self.values[current] = self.free_value(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "assign":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            function = self.function(master, pin)
            needed = [variable for variable in function.variables() if variable not in (cell.state or ())]
            missing = [pins[variable][0] for variable in needed if pins[variable][0] not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit("eco_patch: a combinational loop")
                stack.extend(missing)
                continue
            inputs = {variable: self.values[pins[variable][0]] for variable in needed}
            if cell.sequential:
                state = self.free_value(("state", name))
                inputs[cell.state[0]] = state
                inputs[cell.state[1]] = state ^ MASK
            self.values[current] = function.evaluate(inputs)
            stack.pop()
        return self.values[bit]


# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------
def short(key):
    return hashlib.sha1(repr(key).encode()).hexdigest()[:16]


def verilog_expression(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1], names)} {operator} {verilog_expression(node[2], names)})"


def combinational(model, outputs, prefix):
    """Verilog of the cones of OUTPUTS (name -> (net, inverted)), cut at free variables."""
    wires, assigns, inputs = {}, [], set()

    def wire(bit):
        if bit not in wires:
            wires[bit] = f"{prefix}{len(wires)}"
        return wires[bit]

    seen = set()
    stack = [net for net, _ in outputs.values()]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit.startswith("1'b"):
            assigns.append(f"assign {wire(bit)} = {bit};")
            continue
        key = model.boundary_key(bit)
        if key is not None:
            name = "f_" + short(key)
            inputs.add(name)
            assigns.append(f"assign {wire(bit)} = {name};")
            continue
        name, pin = model.driver[bit]
        if name == "assign":
            assigns.append(f"assign {wire(bit)} = {wire(pin)};")
            stack.append(pin)
            continue
        master, pins = model.netlist.instances[name]
        cell = model.cells[master]
        function = model.function(master, pin)
        names = {}
        for variable in function.variables():
            if cell.state and variable in cell.state:
                state = "f_" + short(("state", name))
                inputs.add(state)
                names[variable] = state if variable == cell.state[0] else f"~{state}"
            else:
                names[variable] = wire(pins[variable][0])
                stack.append(pins[variable][0])
        assigns.append(f"assign {wire(bit)} = {verilog_expression(function.tree, names)};")
    return wires, assigns, inputs


def prove(old, new, pairs, work):
    """Names of PAIRS (name -> (old net, new net, inverted)) proved equal.

    One miter holds both cones, an output for each pair, and ABC's
    functional reduction proves an output constant 0 where the pair is equal.
    A pair that it neither proves nor refutes within the conflict limit
    counts as different."""
    work.mkdir(parents=True, exist_ok=True)
    old_out = {name: (pair[0], pair[2]) for name, pair in pairs.items()}
    new_out = {name: (pair[1], False) for name, pair in pairs.items()}
    gold = combinational(old, old_out, "g")
    gate = combinational(new, new_out, "h")
    inputs = sorted(gold[2] | gate[2])
    outputs = sorted(pairs)
    lines = ["module miter(" + ", ".join(inputs + outputs) + ");"]
    lines += [f"input {name};" for name in inputs]
    lines += [f"output {name};" for name in outputs]
    lines += [f"wire {name};" for name in list(gold[0].values()) + list(gate[0].values())]
    lines += gold[1] + gate[1]
    for name in outputs:
        net, inverted = old_out[name]
        lines.append(f"assign {name} = {'~' if inverted else ''}{gold[0][net]} ^ {gate[0][new_out[name][0]]};")
    lines.append("endmodule")
    (work / "miter.v").write_text("\n".join(lines) + "\n")

    steps = [
        ["yosys", "-q", "-p", "read_verilog miter.v; hierarchy -top miter; proc; aigmap; opt_clean; "
                              "write_aiger -map miter.map miter.aig"],
        ["yosys-abc", "-c", "read_aiger miter.aig; strash; fraig -C 20000; write_blif reduced.blif"],
    ]
    for step in steps:
        result = subprocess.run(step, cwd=work, capture_output=True, text=True, timeout=3600)
        (work / f"{step[0]}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or "failed" in result.stdout.lower():
            raise SystemExit(f"eco_patch: {step[0]} failed on the miter, see {work}/{step[0]}.log")

    # Outputs keep the port order; the map leaves out those that the reader
    # already folded to a constant
    order = dict(enumerate(outputs))
    for line in (work / "miter.map").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "output" and order.get(int(fields[1])) != fields[3]:
            raise SystemExit(f"eco_patch: the miter's outputs do not match its map, see {work}/miter.map")
    reduced = (work / "reduced.blif").read_text().replace("\\\n", " ")
    declared = re.search(r"^\.outputs\s+(.*)$", reduced, re.M)
    if not declared or len(declared.group(1).split()) != len(outputs):
        raise SystemExit(f"eco_patch: {work}/reduced.blif does not hold the miter's {len(outputs)} outputs")
    constant = set()
    for match in re.finditer(r"^\.names\s+po(\d+)\s*\n(?:\s*0\s*\n)?(?=\.|$)", reduced, re.M):
        constant.add(int(match.group(1)))
    for match in re.finditer(r"^\.names\s+po(\d+)\s*\n\s*1\s*$", reduced, re.M):
        constant.discard(int(match.group(1)))
    return {order[index] for index in constant}


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
def end_points(model):
    """Sequential, macro and clock gate inputs, and output ports."""
    points = {}
    for name, (master, pins) in model.netlist.instances.items():
        cell = model.cells.get(master)
        gate = cell is not None and (cell.sequential or any(function is None for function in cell.outputs.values()))
        if cell is not None and not gate:
            continue
        for pin, bits in pins.items():
            if cell is not None and pin not in cell.inputs:
                continue
            for offset, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                if cell is None and model.driver.get(bit) == (name, pin_bit):
                    continue
                if not SKIPPED_PINS.match(pin_bit):
                    points[(name, pin_bit)] = bit
    for port, direction in model.netlist.ports.items():
        if direction == "output":
            for bit in model.port_bits(port):
                if not SKIPPED_PORTS.match(bit):
                    points[("port", bit)] = bit
    return points


def locations(def_path):
    places = {}
    inside = False
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise SystemExit(f"eco_patch: no placed components in {def_path}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco_fn")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    new = Model(read_netlist(args.new, args.top), cells, args.seed)
    old = Model(read_netlist(args.old, args.top), cells, args.seed)
    places = locations(args.def_path)

    # Changed end points
    new_points = end_points(new)
    old_points = end_points(old)
    unmatched = sorted(set(new_points) - set(old_points))
    if unmatched:
        raise SystemExit(f"eco_patch: end points of the new netlist missing in the old one: {unmatched[:10]}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pairs = {"e_" + short(point): (old_points[point], new_points[point], False) for point in new_points}
    equal = prove(old, new, pairs, work / "end_points")
    changed = sorted(point for point in new_points if "e_" + short(point) not in equal)
    refuted = [point for point in new_points if new.value(new_points[point]) != old.value(old_points[point])]
    if set(refuted) - set(changed):
        raise SystemExit("eco_patch: an end point with different values was proved equal")
    print(f"eco_patch: {len(new_points)} end points, {len(changed)} not proved equal "
          f"({len(refuted)} of them differ in simulation)")

    # Values of every old net that a gate drives, for the cut points
    by_value = defaultdict(list)
    for bit, driver in old.driver.items():
        if driver[0] in ("port", "assign"):
            continue
        by_value[old.value(bit)].append(bit)

    def distance(bit, anchor):
        name = old.driver[bit][0]
        spot = places.get(name)
        if spot is None or anchor is None:
            return float("inf")
        return abs(spot[0] - anchor[0]) + abs(spot[1] - anchor[1])

    def old_pin_bit(name, pin_bit):
        if name not in old.netlist.instances:
            raise SystemExit(f"eco_patch: {name} is not in the old netlist")
        pins = old.netlist.instances[name][1]
        if "[" not in pin_bit:
            return pins[pin_bit][0]
        base, index = pin_bit[:-1].split("[")
        return pins[base][len(pins[base]) - 1 - int(index)]

    # Cut point candidates in the new cones of the changed end points
    candidates = {}
    stack = [(new_points[point], places.get(point[0])) for point in changed]
    visited = set()
    while stack:
        bit, anchor = stack.pop()
        if bit in visited or bit.startswith("1'b") or new.boundary_key(bit) is not None:
            continue
        visited.add(bit)
        value = new.value(bit)
        if value not in (0, MASK):
            for candidate_value, inverted in ((value, False), (value ^ MASK, True)):
                matches = by_value.get(candidate_value)
                if matches:
                    candidates[bit] = (min(matches, key=lambda name: (distance(name, anchor), name)), inverted)
                    break
        name, pin = new.driver[bit]
        if name == "assign":
            stack.append((pin, anchor))
            continue
        master, pins = new.netlist.instances[name]
        stack.extend((pins[input_pin][0], anchor) for input_pin in cells[master].inputs if input_pin in pins)
    pairs = {"c_" + short(bit): (twin, bit, inverted) for bit, (twin, inverted) in candidates.items()}
    proved = prove(old, new, pairs, work / "cut_points") if pairs else set()
    cuts = {bit: candidates[bit] for bit in candidates if "c_" + short(bit) in proved}
    print(f"eco_patch: {len(visited)} nets in the changed cones, {len(candidates)} candidate cut points, "
          f"{len(cuts)} proved")

    def old_twin(bit, anchor):
        """An old net that carries the new net's function, and whether it is inverted."""
        key = new.boundary_key(bit)
        if key is not None:
            if key[0] == "port":
                return key[1], False
            return old_pin_bit(key[1], key[2]), False
        return cuts.get(bit, (None, False))

    added = []
    nets = {}
    connections = []
    inverters = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def resolve(bit, anchor):
        """The patched database net that carries new net BIT."""
        if bit in nets:
            return nets[bit]
        if bit.startswith("1'b"):
            raise SystemExit(f"eco_patch: a constant {bit} in a copied cone is not supported")
        twin, inverted = old_twin(bit, anchor)
        if twin is not None:
            if not inverted:
                nets[bit] = ("old", twin)
                return nets[bit]
            if twin not in inverters:
                instance, net = fresh("cell"), fresh("net")
                added.append((instance, "INVx1_ASAP7_75t_R"))
                connections.append((instance, "A", ("old", twin)))
                connections.append((instance, "Y", ("new", net)))
                inverters[twin] = ("new", net)
            nets[bit] = inverters[twin]
            return nets[bit]
        name, pin = new.driver[bit]
        if name in ("port", "assign"):
            raise SystemExit(f"eco_patch: net {bit} has no counterpart in the old netlist")
        master, pins = new.netlist.instances[name]
        instance, net = fresh("cell"), fresh("net")
        nets[bit] = ("new", net)
        added.append((instance, master))
        connections.append((instance, pin, ("new", net)))
        for input_pin in cells[master].inputs:
            if input_pin in pins:
                connections.append((instance, input_pin, resolve(pins[input_pin][0], anchor)))
        return nets[bit]

    sys.setrecursionlimit(100000)
    rewired = []
    for point in changed:
        name, pin = point
        anchor = places.get(name)
        source = resolve(new_points[point], anchor)
        rewired.append((point, old_points[point], source))

    # Sweep of the old drivers left without loads
    loads = {bit: len(points) for bit, points in old.loads.items()}
    for _, old_bit, _ in rewired:
        loads[old_bit] -= 1
    for _, _, target in connections:
        if target[0] == "old":
            loads[target[1]] = loads.get(target[1], 0) + 1
    for _, _, source in rewired:
        if source[0] == "old":
            loads[source[1]] = loads.get(source[1], 0) + 1
    removed = []
    work = [old_bit for _, old_bit, _ in rewired]
    while work:
        bit = work.pop()
        if loads.get(bit, 0) > 0 or bit not in old.driver:
            continue
        name, pin = old.driver[bit]
        if name in ("port", "assign") or name in removed:
            continue
        master, pins = old.netlist.instances[name]
        cell = cells.get(master)
        if cell is None or cell.sequential or None in cell.outputs.values():
            continue
        if any(loads.get(pins[output][0], 0) > 0 for output in cell.outputs if output in pins):
            continue
        removed.append(name)
        for input_pin in cell.inputs:
            if input_pin in pins:
                loads[pins[input_pin][0]] -= 1
                work.append(pins[input_pin][0])

    # Patch script
    lines = ["# Generated by flow/scripts/eco_patch.py; do not edit", "set block [ord::get_db_block]"]
    lines.append("set db [ord::get_db]")
    for instance, master in added:
        lines.append(f"odb::dbInst_create $block [$db findMaster {master}] {instance}")
    created = sorted({target[1] for _, _, target in connections if target[0] == "new"})
    for net in created:
        lines.append(f"odb::dbNet_create $block {net}")
    for (name, pin), _, source in rewired:
        if name == "port":
            raise SystemExit(f"eco_patch: output port {pin} changed, which this script does not patch")
        lines.append(f"eco_reconnect {{{name}}} {pin} {{{source[1]}}}")
    for instance, pin, target in connections:
        lines.append(f"eco_connect {instance} {pin} {{{target[1]}}}")
    for name in removed:
        lines.append(f"eco_remove {{{name}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [f"end points changed {len(changed)}"]
    report += [f"  {name}/{pin}" for (name, pin) in changed]
    report.append(f"cells added {len(added)}")
    report += [f"  {instance} {master}" for instance, master in added]
    report.append(f"cells removed {len(removed)}")
    report += [f"  {name} {old.netlist.instances[name][0]}" for name in removed]
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"eco_patch: {len(changed)} end points changed, {len(added)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional patch of a routed database from the synthesized netlists before and after an RTL change."""

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# Kit cells by role
REGISTER = re.compile(r"^sg13g2_(s?df|s?dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
TIES = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
TIE_OUTPUT = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
REGISTER_CLOCK_PINS = {"CLK", "GATE_N", "GATE"}

# Inputs that a cell's function takes in any order, and the number of leading groups that swap as wholes
SYMMETRIC = {
    "sg13g2_nand2": [["A", "B"]], "sg13g2_nand3": [["A", "B", "C"]], "sg13g2_nand4": [["A", "B", "C", "D"]],
    "sg13g2_nor2": [["A", "B"]], "sg13g2_nor3": [["A", "B", "C"]], "sg13g2_nor4": [["A", "B", "C", "D"]],
    "sg13g2_and2": [["A", "B"]], "sg13g2_and3": [["A", "B", "C"]], "sg13g2_and4": [["A", "B", "C", "D"]],
    "sg13g2_or2": [["A", "B"]], "sg13g2_or3": [["A", "B", "C"]], "sg13g2_or4": [["A", "B", "C", "D"]],
    "sg13g2_xor2": [["A", "B"]], "sg13g2_xnor2": [["A", "B"]],
    "sg13g2_nand2b": [["A_N"], ["B"]], "sg13g2_nand3b": [["A_N"], ["B", "C"]], "sg13g2_nor2b": [["A"], ["B_N"]],
    "sg13g2_a21o": [["A1", "A2"], ["B1"]], "sg13g2_a21oi": [["A1", "A2"], ["B1"]],
    "sg13g2_o21ai": [["A1", "A2"], ["B1"]],
    "sg13g2_a22oi": [["A1", "A2"], ["B1", "B2"]], "sg13g2_a221oi": [["A1", "A2"], ["B1", "B2"], ["C1"]],
}
SWAPPABLE_GROUPS = {"sg13g2_a22oi": 2, "sg13g2_a221oi": 2}

# Scan twins, as the flow's scan swap uses them
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def read_lef_pins(paths):
    """Macro name -> {pin: direction}."""
    pins = defaultdict(dict)
    for path in paths:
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
                    pins[macro][pin] = "INOUT"
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def database_name(identifier):
    """Name of a Verilog identifier as the layout database keeps it."""
    if identifier.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", identifier[1:])
    return identifier


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


class Netlist:
    """Flat gate netlist: ports, cells and their pin connections, by database names."""

    def __init__(self, path, lef_pins):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.buses = {}
        self.lef_pins = lef_pins
        self.aliases = {}
        with open(path) as text:
            source = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
        source = re.sub(r"//[^\n]*", "", source)
        body = source[source.index("module"):source.rindex("endmodule")]
        tokens = TOKEN.findall(body)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            self.read_statement(statement)
        self.index()

    def read_statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = database_name(word)
                if width:
                    self.buses[name] = width
                if head != "wire":
                    for bit in self.bits(name):
                        self.ports[bit] = head
            return
        if head == "assign":
            left = self.expression(words[1:words.index("=")])
            right = self.expression(words[words.index("=") + 1:])
            for a, b in zip(left, right):
                self.aliases[a] = b
            return
        cell, name = words[0], database_name(words[1])
        pins = {}
        position = 2
        if words[position] != "(":
            raise SystemExit(f"eco patch: {self.path}: cannot read the statement of {name}")
        position += 1
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            nets = self.expression(words[start:end])
            if len(nets) == 1 and pin in self.lef_pins.get(cell, {pin: None}):
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            position = end + 1
            if position < len(words) and words[position] == ",":
                position += 1
        self.cells[name] = (cell, pins)

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return [name]

    def expression(self, words):
        """Nets of a connection, most significant first; None for an open pin."""
        if not words:
            return [None]
        if words[0] == "{":
            nets = []
            position = 1
            while words[position] != "}":
                end = position
                while words[end] not in (",", "}"):
                    end += 1
                nets += self.expression(words[position:end])
                position = end + 1 if words[end] == "," else end
            return nets
        if re.match(r"\d+'", words[0]):
            value = int(words[0].split("'")[1][1:].replace("_", ""), 2 if words[0].split("'")[1][0] in "bB" else 16)
            width = int(words[0].split("'")[0])
            return [f"<const{(value >> bit) & 1}>" for bit in range(width - 1, -1, -1)]
        name = database_name(words[0])
        if len(words) == 1:
            return self.bits(name)
        if words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if words[1] == "[" and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        raise SystemExit(f"eco patch: {self.path}: cannot read the connection {' '.join(words)}")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def direction(self, cell, pin):
        pins = self.lef_pins.get(cell)
        if pins is None:
            raise SystemExit(f"eco patch: no LEF view of {cell}")
        if pin not in pins:
            raise SystemExit(f"eco patch: {cell} has no pin {pin} in its LEF view")
        return pins[pin]

    def index(self):
        """Driver and loads of every net."""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            if PHYSICAL.match(cell):
                continue
            for pin, net in list(pins.items()):
                if net is None:
                    continue
                net = self.resolve(net)
                pins[pin] = net
                if self.direction(cell, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco patch: {self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "input":
                self.driver[net] = ("<port>", port)
            else:
                self.loads[net].append(("<port>", port))

    def kind(self, name):
        cell = self.cells[name][0]
        if not cell.startswith("sg13g2_"):
            return "macro"
        if CLOCK_GATE.match(cell):
            return "gate"
        if REGISTER.match(cell):
            return "register"
        if cell in TIES:
            return "tie"
        if BUFFER.match(cell):
            return "buffer"
        if PHYSICAL.match(cell):
            return "physical"
        return "logic"

    def inputs(self, name):
        cell, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if net is not None and self.direction(cell, pin) != "OUTPUT")

    def net_of(self, name, pin):
        return self.cells[name][1].get(pin)


def function_of(cell):
    """Cell type without its drive strength."""
    return re.sub(r"_\d+$", "", cell)


class Signatures:
    """Structural hash of each net's cone, down to registers, ports, macros, gates and constants."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def boundary(self, net):
        netlist = self.netlist
        if net.startswith("<const"):
            return f"const {net[6]}"
        if net not in netlist.driver:
            return f"undriven {net}"
        name, pin = netlist.driver[net]
        if name == "<port>":
            return f"port {pin}"
        kind = netlist.kind(name)
        if kind == "tie":
            return f"const {TIES[netlist.cells[name][0]]}"
        if kind in ("register", "gate", "macro"):
            return f"{kind} {name} {pin}"
        return None

    def of(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            fixed = self.boundary(net)
            if fixed is not None:
                self.memo[net] = hashlib.sha1(fixed.encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            inputs = self.netlist.inputs(name)
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit(f"eco patch: combinational loop at {net}")
                stack.extend(missing)
                continue
            cell = self.netlist.cells[name][0]
            if self.netlist.kind(name) == "buffer":
                self.memo[net] = self.memo[inputs[0][1]]
            else:
                values = {p: self.memo[n] for p, n in inputs}
                groups = []
                for group in SYMMETRIC.get(function_of(cell), [[p] for p, _ in inputs]):
                    groups.append(sorted(values.get(p, "open") for p in group))
                if function_of(cell) in SWAPPABLE_GROUPS:
                    swapped = SWAPPABLE_GROUPS[function_of(cell)]
                    groups[:swapped] = sorted(groups[:swapped])
                text = function_of(cell) + " " + pin + " " + repr(groups)
                self.memo[net] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[root]


def read_liberty_functions(path):
    """Cell name -> {output pin: function as a small expression tree}."""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*+^()&|]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [negation()]
        while peek() == "^":
            take()
            terms.append(negation())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def negation():
        if peek() == "!":
            take()
            return ("not", [negation()])
        token = take()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = ("const", token)
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", [value])
        return value

    return either()


def evaluate(tree, values, mask):
    kind, arguments = tree
    if kind == "pin":
        return values[arguments]
    if kind == "const":
        return mask if arguments == "1" else 0
    results = [evaluate(argument, values, mask) for argument in arguments]
    if kind == "not":
        return mask ^ results[0]
    value = results[0]
    for other in results[1:]:
        value = value & other if kind == "and" else value | other if kind == "or" else value ^ other
    return value


def smt_text(tree, values):
    kind, arguments = tree
    if kind == "pin":
        return values[arguments]
    if kind == "const":
        return "true" if arguments == "1" else "false"
    return "(" + kind + " " + " ".join(smt_text(argument, values) for argument in arguments) + ")"


class Logic:
    """Functions of a netlist's nets over its boundary (registers, ports, macros, gates): random patterns
    for a quick comparison, and formulas for a proof."""

    PATTERNS = 4096

    def __init__(self, netlist, functions, signatures, tag):
        self.netlist = netlist
        self.functions = functions
        self.signatures = signatures
        self.tag = tag
        self.mask = (1 << self.PATTERNS) - 1
        self.values = {}

    def function(self, name, pin):
        cell = self.netlist.cells[name][0]
        if pin not in self.functions.get(cell, {}):
            raise SystemExit(f"eco patch: no function of {cell}/{pin} in the Liberty file")
        return self.functions[cell][pin]

    def boundary_value(self, key):
        return random.Random(key).getrandbits(self.PATTERNS)

    def value(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            fixed = self.signatures.boundary(net)
            if fixed is not None:
                self.values[net] = self.mask if fixed == "const 1" else 0 if fixed == "const 0" \
                    else self.boundary_value(fixed)
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            inputs = self.netlist.inputs(name)
            missing = [n for _, n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[net] = evaluate(self.function(name, pin), {p: self.values[n] for p, n in inputs}, self.mask)
            stack.pop()
        return self.values[root]

    def smt(self, roots, lines, names, boundaries):
        """Definitions of the roots' cones, in order, into lines; returns their SMT names."""
        for root in roots:
            stack = [root]
            while stack:
                net = stack[-1]
                if net in names:
                    stack.pop()
                    continue
                fixed = self.signatures.boundary(net)
                if fixed is not None:
                    if fixed.startswith("const"):
                        names[net] = "true" if fixed == "const 1" else "false"
                    else:
                        if fixed not in boundaries:
                            boundaries[fixed] = f"b{len(boundaries)}"
                            lines.append(f"(declare-const {boundaries[fixed]} Bool)")
                        names[net] = boundaries[fixed]
                    stack.pop()
                    continue
                name, pin = self.netlist.driver[net]
                inputs = self.netlist.inputs(name)
                missing = [n for _, n in inputs if n not in names]
                if missing:
                    stack.extend(missing)
                    continue
                names[net] = f"{self.tag}{len(names)}"
                body = smt_text(self.function(name, pin), {p: names[n] for p, n in inputs})
                lines.append(f"(define-fun {names[net]} () Bool {body})")
                stack.pop()
        return [names[root] for root in roots]


def prove_equal(pairs, base_logic, new_logic, solver, path):
    """The pairs (new net, base net) that the solver proves equal for every boundary value."""
    if not pairs:
        return set()
    lines = ["(set-option :produce-models false)"]
    boundaries = {}
    base_names = {}
    new_names = {}
    base_smt = base_logic.smt([b for _, b in pairs], lines, base_names, boundaries)
    new_smt = new_logic.smt([n for n, _ in pairs], lines, new_names, boundaries)
    for new_name, base_name in zip(new_smt, base_smt):
        lines.append(f"(push 1)(assert (not (= {new_name} {base_name})))(check-sat)(pop 1)")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    run = subprocess.run([solver, "-smt2", path], capture_output=True, text=True)
    answers = run.stdout.split()
    if run.returncode != 0 or len(answers) != len(pairs):
        raise SystemExit(f"eco patch: the solver failed on {path}: {run.stderr.strip() or run.stdout[-400:]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}


def clock_source(netlist, net, clocks):
    """Clock port or clock gate behind a clock pin, through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in netlist.driver:
            return None
        name, pin = netlist.driver[net]
        if name == "<port>":
            return ("port", pin) if pin in clocks else None
        if netlist.kind(name) == "gate":
            return ("gate", name)
        cell = netlist.cells[name][0]
        if netlist.kind(name) == "buffer" or function_of(cell) == "sg13g2_inv":
            net = netlist.inputs(name)[0][1]
            continue
        return None
    return None


def sinks(netlist):
    """Every point whose cone the patch compares: register, gate and macro inputs, output ports."""
    points = {}
    for name, (cell, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "gate", "macro"):
            continue
        for pin, net in netlist.inputs(name):
            points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("<port>", port)] = netlist.resolve(port)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist the database was built from")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for the cells' functions")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves cones equal")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--scan-ports", nargs="+", default=["scan_in", "scan_out"])
    parser.add_argument("--tcl", required=True, help="patch for the layout tool")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    base = Netlist(args.base, lef_pins)
    new = Netlist(args.new, lef_pins)
    layout = Netlist(args.layout, lef_pins)
    base_signatures = Signatures(base)
    new_signatures = Signatures(new)
    functions = read_liberty_functions(args.liberty)
    base_logic = Logic(base, functions, base_signatures, "o")
    new_logic = Logic(new, functions, new_signatures, "n")
    work = os.path.dirname(os.path.abspath(args.tcl))

    # Changed and new cones
    base_points = sinks(base)
    new_points = sinks(new)
    scan_port = re.compile(r"^(%s)\[" % "|".join(map(re.escape, args.scan_ports)))
    new_registers = sorted(name for name in new.cells if new.kind(name) == "register" and name not in base.cells)
    removed_registers = sorted(name for name in base.cells if base.kind(name) == "register" and name not in new.cells)
    for name in new.cells:
        kind = new.kind(name)
        if kind in ("gate", "macro") and name not in base.cells:
            raise SystemExit(f"eco patch: new {kind} {name}: a patch adds plain logic and flip-flops only")
        if kind == "register" and new.cells[name][0] not in SCAN_TWINS:
            raise SystemExit(f"eco patch: new register {name} is a {new.cells[name][0]}, which has no scan twin")
    changed = []
    clock_changes = []
    unproved = []
    for point, net in sorted(new_points.items()):
        name, pin = point
        if name != "<port>" and name not in base.cells:
            continue
        if name == "<port>" and scan_port.match(pin):
            continue
        if point not in base_points:
            changed.append(point)
            continue
        if new_signatures.of(net) == base_signatures.of(base_points[point]):
            continue
        if new_logic.value(net) == base_logic.value(base_points[point]):
            unproved.append((point, net))
            continue
        clock_pin = pin == "CLK" if name == "<port>" or new.kind(name) != "register" else pin in REGISTER_CLOCK_PINS
        if clock_pin or clock_source(new, net, args.clocks) or clock_source(base, base_points[point], args.clocks):
            clock_changes.append(point)
            continue
        changed.append(point)
    if clock_changes:
        raise SystemExit("eco patch: clock connections changed, which a patch does not take: "
                         + ", ".join(f"{name}/{pin}" for name, pin in clock_changes))

    # Ends whose cones differ in structure and agree on random patterns are proved equal, or taken as changed
    proved = prove_equal([(net, base_points[point]) for point, net in unproved], base_logic, new_logic,
                         args.solver, os.path.join(work, "ends.smt2"))
    for point, net in unproved:
        if (net, base_points[point]) not in proved:
            changed.append(point)
    changed.sort()
    rare = [point for point, net in unproved if (net, base_points[point]) not in proved]
    print(f"eco patch: {len(unproved)} cone ends differ in structure only; {len(unproved) - len(rare)} proved equal, "
          f"{len(rare)} differ only outside the random patterns")

    def layout_net(name, pin):
        if name == "<port>":
            return layout.resolve(pin) if pin in layout.ports else None
        if name not in layout.cells:
            return None
        return layout.net_of(name, pin)

    # Nets of the database by function
    # The layout tool's repair resizes, buffers and rebuilds cones, so a database net is taken for a net of
    # the new netlist only where its own function, over the same registers, ports and macros, is proved equal.
    layout_logic = Logic(layout, functions, Signatures(layout), "l")
    layout_by_value = defaultdict(list)
    for net, (name, pin) in layout.driver.items():
        if name == "<port>" or layout.kind(name) not in ("logic", "buffer"):
            continue
        layout_by_value[layout_logic.value(net)].append(net)

    def buffered_onward(net):
        """The output of a lone buffer on a port or macro pin, where the flow put one."""
        loads = layout.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "<port>" and layout.kind(loads[0][0]) == "buffer" \
                and not layout.cells[loads[0][0]][0].startswith("sg13g2_dlygate"):
            output = [n for p, n in layout.cells[loads[0][0]][1].items()
                      if layout.direction(layout.cells[loads[0][0]][0], p) == "OUTPUT"]
            if output and output[0]:
                return output[0]
        return net

    # Nets of the new cones, and the database nets that agree with them on the random patterns
    cone_nets = set()
    pending = [net for point, net in new_points.items() if point in set(changed)]
    for name in new_registers:
        pending += [net for pin, net in new.inputs(name) if pin != "CLK"]
    while pending:
        net = pending.pop()
        if net in cone_nets or net.startswith("<const") or net not in new.driver:
            continue
        cone_nets.add(net)
        name, _ = new.driver[net]
        if name == "<port>" or new.kind(name) not in ("logic", "buffer"):
            continue
        pending += [n for _, n in new.inputs(name)]
    candidates = []
    for net in sorted(cone_nets):
        name, _ = new.driver[net]
        if name == "<port>" or new.kind(name) != "logic":
            continue
        value = new_logic.value(net)
        if value in (0, new_logic.mask):
            continue
        for layout_net_name in layout_by_value.get(value, [])[:4]:
            candidates.append((net, layout_net_name))
    proved_nets = prove_equal([(net, other) for net, other in candidates], layout_logic, new_logic, args.solver,
                              os.path.join(work, "nets.smt2"))
    equal_database_net = {}
    for net, layout_net_name in candidates:
        if (net, layout_net_name) in proved_nets:
            equal_database_net.setdefault(net, layout_net_name)
    print(f"eco patch: {len(equal_database_net)} nets of the new cones proved equal to nets of the database "
          f"({len(candidates)} candidates)")

    # Patch cells
    taken = set(layout.cells) | set(layout.driver) | set(layout.loads)
    counter = [0]

    def fresh(prefix):
        while True:
            counter[0] += 1
            name = f"{prefix}_{counter[0]}"
            if name not in taken:
                taken.add(name)
                return name

    cells = []
    new_nets = []
    mapped = {}
    flop_q = {}
    for name in new_registers:
        q_pin = "Q"
        q_net = new.net_of(name, q_pin)
        net_name = q_net if q_net and q_net not in taken else fresh("eco_net")
        taken.add(net_name)
        flop_q[name] = net_name
        new_nets.append(net_name)

    def map_net(root):
        """Database net for a net of the new netlist, copying its cone where the database lacks it."""
        stack = [root]
        while stack:
            net = stack[-1]
            if net in mapped:
                stack.pop()
                continue
            if net.startswith("<const"):
                mapped[net] = ("const", net[6])
                stack.pop()
                continue
            if net not in new.driver:
                raise SystemExit(f"eco patch: net {net} of the new netlist has no driver")
            name, pin = new.driver[net]
            if name == "<port>":
                database_net = layout_net(name, pin)
                if database_net is None:
                    raise SystemExit(f"eco patch: port {pin} is not in the database")
                mapped[net] = ("net", buffered_onward(database_net))
                stack.pop()
                continue
            kind = new.kind(name)
            if kind == "tie":
                mapped[net] = ("const", TIES[new.cells[name][0]])
                stack.pop()
                continue
            if kind == "register" and name in flop_q:
                mapped[net] = ("net", flop_q[name])
                stack.pop()
                continue
            if kind in ("register", "gate", "macro"):
                database_net = layout_net(name, pin)
                if database_net is None:
                    raise SystemExit(f"eco patch: {name}/{pin} is not in the database")
                mapped[net] = ("net", buffered_onward(database_net) if kind == "macro" else database_net)
                stack.pop()
                continue
            if net in equal_database_net:
                mapped[net] = ("net", equal_database_net[net])
                stack.pop()
                continue
            inputs = new.inputs(name)
            missing = [input_net for _, input_net in inputs if input_net not in mapped]
            if missing:
                stack.extend(missing)
                continue
            if kind == "buffer":
                mapped[net] = mapped[inputs[0][1]]
                stack.pop()
                continue
            cell_name = fresh("eco_cell")
            output_net = fresh("eco_net")
            new_nets.append(output_net)
            connections = [(pin, ("net", output_net))] + [(p, mapped[n]) for p, n in inputs]
            cells.append((cell_name, new.cells[name][0], connections, name))
            mapped[net] = ("net", output_net)
            stack.pop()
        return mapped[root]

    # Flops of the new registers
    flops = []
    for name in new_registers:
        cell, pins = new.cells[name]
        source = clock_source(new, pins["CLK"], args.clocks)
        if source is None:
            raise SystemExit(f"eco patch: no clock port or gate found behind {name}/CLK")
        connections = [("Q", ("net", flop_q[name]))]
        for pin, net in new.inputs(name):
            if pin != "CLK":
                connections.append((pin, map_net(net)))
        flops.append((name, SCAN_TWINS[cell], source, connections))

    # Changed sinks and the point of the database at which each takes its new net
    # A chain of lone buffers in front of a sink (hold delays, port and partition-pin buffers) stays, and
    # the new net takes the place of the chain's input.
    def attach_point(name, pin):
        net = layout_net(name, pin)
        if net is None:
            raise SystemExit(f"eco patch: {name}/{pin} is not in the database")
        point = (name, pin)
        while net in layout.driver and len(layout.loads.get(net, [])) == 1:
            driver, _ = layout.driver[net]
            if driver == "<port>" or layout.kind(driver) != "buffer":
                break
            point = (driver, layout.inputs(driver)[0][0])
            net = layout.inputs(driver)[0][1]
        return point, net

    reconnections = []
    for name, pin in changed:
        (attach_name, attach_pin), current = attach_point(name, pin)
        target = map_net(new_points[(name, pin)])
        if target == ("net", current):
            continue
        reconnections.append((attach_name, attach_pin, target, name, pin))

    # Patch for the layout tool
    def tcl_net(value):
        kind, text = value
        return "{const %s}" % text if kind == "const" else "{net {%s}}" % text

    with open(args.tcl, "w") as out:
        out.write("# written by scripts/eco_patch.py\n")
        out.write("set ::eco_new_nets {\n")
        for net in new_nets:
            out.write(f"  {{{net}}}\n")
        out.write("}\n\nset ::eco_cells {\n")
        for cell_name, master, connections, origin in cells:
            pins = " ".join(f"{pin} {tcl_net(value)}" for pin, value in connections)
            out.write(f"  {{{cell_name} {master} {{{pins}}}}}\n")
        out.write("}\n\nset ::eco_flops {\n")
        for name, master, (source_kind, source_name), connections in flops:
            pins = " ".join(f"{pin} {tcl_net(value)}" for pin, value in connections)
            out.write(f"  {{{{{name}}} {master} {{{source_kind} {{{source_name}}}}} {{{pins}}}}}\n")
        out.write("}\n\nset ::eco_reconnections {\n")
        for attach_name, attach_pin, target, name, pin in reconnections:
            out.write(f"  {{{{{attach_name}}} {{{attach_pin}}} {tcl_net(target)}}}\n")
        out.write("}\n")

    report = {
        "base": args.base,
        "new": args.new,
        "layout": args.layout,
        "new_registers": new_registers,
        "removed_registers": removed_registers,
        "changed_points": [f"{name}/{pin}" if name != "<port>" else pin for name, pin in changed],
        "changed_outside_patterns": [f"{name}/{pin}" if name != "<port>" else pin for name, pin in rare],
        "reconnections": len(reconnections),
        "cells": len(cells),
        "cell_origins": {cell_name: origin for cell_name, _, _, origin in cells},
        "nets": len(new_nets),
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    print(f"eco patch: {len(new_registers)} new registers, {len(changed)} changed cone ends "
          f"({len(reconnections)} reconnected), {len(cells)} cells, {len(removed_registers)} registers gone "
          f"from the RTL")
    for name in removed_registers:
        print(f"eco patch: register {name} is gone from the RTL and stays in the database, unread")
    return 0


if __name__ == "__main__":
    sys.exit(main())

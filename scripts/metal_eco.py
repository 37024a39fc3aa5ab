#!/usr/bin/env python3
"""Metal-only patch of a routed database: a gate patch built from spare cells, proved against the new synthesis."""

import argparse
import itertools
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from eco_patch import (Logic, Netlist, Signatures, TIES, evaluate, function_of, prove_equal,  # noqa: E402
                       read_lef_pins, read_liberty_functions)
from lefdef import read_def  # noqa: E402

# Spare kinds, as the patch names them, and their pins
SPARE_KINDS = {
    "nand2": ("sg13g2_nand2", ["A", "B"], "Y"),
    "nor2": ("sg13g2_nor2", ["A", "B"], "Y"),
    "a21oi": ("sg13g2_a21oi", ["A1", "A2", "B1"], "Y"),
    "o21ai": ("sg13g2_o21ai", ["A1", "A2", "B1"], "Y"),
    "xor2": ("sg13g2_xor2", ["A", "B"], "X"),
    "mux2": ("sg13g2_mux2", ["A0", "A1", "S"], "X"),
    "inv": ("sg13g2_inv", ["A"], "Y"),
    "buf": ("sg13g2_buf", ["A"], "X"),
}
EXHAUSTIVE_LIMIT = 20


def fail(text):
    raise SystemExit(f"metal eco: {text}")


def cone_boundary(netlist, signatures, net):
    """Boundary keys of a net's cone, or None where the cone reaches a net without a driver."""
    keys = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        fixed = signatures.boundary(current)
        if fixed is not None:
            if fixed.startswith("undriven"):
                return None
            if not fixed.startswith("const"):
                keys.add(fixed)
            continue
        name, _ = netlist.driver[current]
        stack.extend(input_net for _, input_net in netlist.inputs(name))
    return keys


def exhaustive_value(netlist, functions, signatures, net, variables):
    """Truth table of a net over the named boundary keys, as an integer of 2**n bits."""
    count = len(variables)
    mask = (1 << (1 << count)) - 1
    columns = {}
    for index, key in enumerate(variables):
        column = 0
        for pattern in range(1 << count):
            if (pattern >> index) & 1:
                column |= 1 << pattern
        columns[key] = column
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        fixed = signatures.boundary(current)
        if fixed is not None:
            values[current] = mask if fixed == "const 1" else 0 if fixed == "const 0" else columns[fixed]
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        inputs = netlist.inputs(name)
        missing = [n for _, n in inputs if n not in values]
        if missing:
            stack.extend(missing)
            continue
        cell = netlist.cells[name][0]
        values[current] = evaluate(functions[cell][pin], {p: values[n] for p, n in inputs}, mask)
        stack.pop()
    return values[net], columns, mask


def expression_value(text, names, columns, variables, mask):
    """Truth table of a patch file's expression (~ & | ^ and brackets over its variable names)."""
    scope = {name: columns[variables[name]] for name in names}
    try:
        return eval(compile(text, "<function>", "eval"), {"__builtins__": {}}, scope) & mask
    except Exception as error:
        fail(f"cannot evaluate the function '{text}': {error}")


def read_net_layers(path):
    """Routing layers of each net's wires in a DEF."""
    layers = defaultdict(set)
    in_nets = False
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line):
                layers[current].add(layer)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="gate patch and its taps (JSON)")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database's DEF")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--spare-choices", type=int, default=4, help="nearest spares of each kind tried")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.patch) as source:
        patch = json.load(source)
    lef_pins = read_lef_pins(args.lef)
    layout = Netlist(args.layout, lef_pins)
    new = Netlist(args.new, lef_pins)
    functions = read_liberty_functions(args.liberty)
    layout_signatures = Signatures(layout)
    new_signatures = Signatures(new)
    places = {component.name: component for component in read_def(args.def_file).components}
    net_layers = read_net_layers(args.def_file)
    allowed = set(patch["allowed_layers"])
    variables = patch["variables"]
    work = os.path.dirname(os.path.abspath(args.report))

    register, register_pin = patch["register"], patch["pin"]
    if register not in layout.cells or register not in new.cells:
        fail(f"register {register} is not in both netlists")
    old_next = layout.net_of(register, register_pin)

    # Taps: each named net must have the stated function, exhaustively over its cone's registers and ports,
    # and wires on the allowed layers only, so that rerouting it leaves the held layers as they are
    taps = {}
    tap_report = {}
    for name, tap in patch["taps"].items():
        net = tap["net"]
        if net not in layout.driver:
            fail(f"tap {name}: no net {net} in the layout netlist")
        keys = cone_boundary(layout, layout_signatures, net)
        if keys is None:
            fail(f"tap {name}: the cone of {net} reaches an undriven net")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", tap["function"])))
        unknown = [item for item in names if item not in variables]
        if unknown:
            fail(f"tap {name}: unknown names {unknown} in its function")
        declared = {variables[item] for item in names}
        if not keys <= declared:
            fail(f"tap {name}: {net} depends on {sorted(keys - declared)}, which its function leaves out")
        order = sorted(declared)
        if len(order) > EXHAUSTIVE_LIMIT:
            fail(f"tap {name}: {len(order)} variables are too many for an exhaustive comparison")
        value, columns, mask = exhaustive_value(layout, functions, layout_signatures, net, order)
        expected = expression_value(tap["function"], names, columns, {n: variables[n] for n in names}, mask)
        if value != expected:
            fail(f"tap {name}: {net} is not {tap['function']}")
        used = net_layers.get(net, set())
        if not used <= allowed:
            fail(f"tap {name}: {net} has wires on {sorted(used - allowed)}, which the ECO holds")
        taps[name] = net
        tap_report[name] = {"net": net, "function": tap["function"], "layers": sorted(used)}
    print(f"metal eco: {len(taps)} taps, each proved over its cone and routed on {', '.join(sorted(allowed))} only")

    # Spares: unused cells of the prefix, their inputs on tie cells and their outputs open
    free = defaultdict(list)
    for name, (cell, pins) in layout.cells.items():
        if not name.startswith(args.spare_prefix) or cell in TIES:
            continue
        free[function_of(cell)].append(name)

    def distance(first, second):
        return abs(places[first].x - places[second].x) + abs(places[first].y - places[second].y)

    for kind in free:
        free[kind].sort(key=lambda name: (distance(name, register), name))

    # Taps within the library's fanout limit once the patch loads them
    tap_uses = defaultdict(int)
    for gate in patch["gates"]:
        for source in gate["pins"].values():
            if source in taps:
                tap_uses[source] += 1
    for name, uses in tap_uses.items():
        loads = len(layout.loads[taps[name]])
        if loads + uses > args.max_fanout:
            fail(f"tap {name}: {taps[name]} has {loads} loads, and {uses} more would pass the fanout limit {args.max_fanout}")

    # Spares for the gates: of the nearest few of each kind, the set with the shortest wires, the longest new
    # branch of an existing net counted twice, since those nets keep their own drivers
    def source_cell(source, chosen):
        if source == "<pin>":
            return layout.driver[old_next][0]
        if source in taps:
            return layout.driver[taps[source]][0]
        return chosen[[gate["output"] for gate in patch["gates"]].index(source)]

    candidates = []
    for gate in patch["gates"]:
        if gate["cell"] not in SPARE_KINDS:
            fail(f"no spare kind {gate['cell']}")
        kind = SPARE_KINDS[gate["cell"]][0]
        if "spare" in gate:
            if gate["spare"] not in free[kind]:
                fail(f"{gate['output']}: {gate['spare']} is not a free spare {kind}")
            candidates.append([gate["spare"]])
        else:
            candidates.append(free[kind][:args.spare_choices])
    best = None
    for chosen in itertools.product(*candidates):
        if len(set(chosen)) < len(chosen):
            continue
        total = distance(chosen[-1], register)
        longest_branch = 0.0
        for gate, spare in zip(patch["gates"], chosen):
            for source in gate["pins"].values():
                length = distance(source_cell(source, chosen), spare)
                total += length
                if source in taps or source == "<pin>":
                    longest_branch = max(longest_branch, length)
        cost = (round(total + 2 * longest_branch, 3), chosen)
        if best is None or cost < best:
            best = cost
    if best is None:
        fail("the spare mix cannot build the patch: too few free spares of a kind")
    assignment = list(best[1])
    print(f"metal eco: spares chosen for {best[0]:.1f} um of estimated wire")

    # Gates of the patch on their spares
    nets = dict(taps)
    new_nets = []
    connections = []
    used_spares = []
    touched = {old_next}
    touched.update(taps.values())
    for gate, spare in zip(patch["gates"], assignment):
        master_function, inputs, output = SPARE_KINDS[gate["cell"]]
        cell, pins = layout.cells[spare]
        if sorted(gate["pins"]) != sorted(inputs):
            fail(f"{gate['output']}: a {gate['cell']} has inputs {inputs}")
        for pin in inputs:
            tie_net = pins.get(pin)
            if tie_net is None or tie_net not in layout.driver or layout.driver[tie_net][0] == "<port>" or \
                    layout.cells[layout.driver[tie_net][0]][0] not in TIES:
                fail(f"spare {spare} pin {pin} is not on a tie cell: it is not free")
            touched.add(tie_net)
        if pins.get(output) is not None:
            fail(f"spare {spare} drives {pins[output]}: it is not free")
        for pin in inputs:
            source = gate["pins"][pin]
            target = old_next if source == "<pin>" else nets.get(source)
            if target is None:
                fail(f"{gate['output']}: input {source} is neither a tap nor an earlier gate")
            connections.append((spare, pin, target))
        nets[gate["output"]] = gate["output"]
        new_nets.append(gate["output"])
        connections.append((spare, output, gate["output"]))
        used_spares.append({"instance": spare, "cell": cell, "function": gate["cell"], "output": gate["output"],
                            "inputs": {pin: gate["pins"][pin] for pin in inputs},
                            "distance_um": round(distance(spare, register), 2)})
    final = patch["gates"][-1]["output"]
    touched.update(new_nets)

    # The patched netlist in memory
    for spare, pin, net in connections:
        layout.cells[spare][1][pin] = net
    layout.cells[register][1][register_pin] = final
    layout.index()
    patched_signatures = Signatures(layout)
    patched_logic = Logic(layout, functions, patched_signatures, "p")
    new_logic = Logic(new, functions, new_signatures, "n")

    # Proof: the register's new next state equals the new synthesis's, for every value of the boundary
    new_next = new.net_of(register, register_pin)
    if patched_logic.value(final) != new_logic.value(new_next):
        fail(f"the patched next state of {register} differs from the new synthesis on random patterns")
    proved = prove_equal([(final, new_next)], new_logic, patched_logic, args.solver,
                         os.path.join(work, "next_state.smt2"))
    if (final, new_next) not in proved:
        fail(f"the solver did not prove the patched next state of {register} equal to the new synthesis")
    print(f"metal eco: next state of {register} proved equal to the new synthesis "
          f"({len(used_spares)} spares, {len(new_nets)} new nets)")

    # Patch for the layout tool
    def tcl_word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/metal_eco.py from " + os.path.relpath(args.patch, ROOT) + "\n")
        out.write("set ::metal_eco_new_nets [list " + " ".join(tcl_word(n) for n in new_nets) + "]\n")
        out.write("set ::metal_eco_connections [list \\\n")
        for spare, pin, net in connections:
            out.write(f"  [list {tcl_word(spare)} {pin} {tcl_word(net)}] \\\n")
        out.write("]\n")
        out.write(f"set ::metal_eco_reconnections [list [list {tcl_word(register)} {register_pin} {tcl_word(final)}]]\n")
        out.write("set ::metal_eco_touched [list " + " ".join(tcl_word(n) for n in sorted(touched)) + "]\n")
    with open(args.report, "w") as out:
        json.dump({"release": patch["release"], "change": patch["change"], "register": register,
                   "next_state_before": old_next, "next_state_after": final, "taps": tap_report,
                   "spares": used_spares, "touched_nets": sorted(touched), "proof": "unsat"}, out, indent=2)
        out.write("\n")
    for spare in used_spares:
        print(f"  {spare['instance']:22s} {spare['function']:6s} -> {spare['output']}  ({spare['distance_um']} um)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Partition power by cause, from the workload's gate-level value dump, the netlist and the per-instance power."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_table  # noqa: E402

ParseError = power_table.ParseError

COUNT_MACROS = ("u_hist0.u_count_low", "u_hist0.u_count_mid", "u_hist0.u_count_high",
                "u_hist1.u_count_low", "u_hist1.u_count_mid", "u_hist1.u_count_high")
MACRO_PINS = ("A_MEN", "A_ADDR", "A_DOUT", "B_MEN", "B_WEN", "B_ADDR", "B_DIN")
# Flags of the word in its update cycle (cycle 2), two cycles after its count read
UPDATE_FLAGS = {"valid": "u_ingress.valid_pipe[2]", "sample": "u_ingress.sample_2",
                "first": "u_ingress.update_first", "full": "u_ingress.full_2"}
CLOCK_PINS = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
BUFFER_PINS = ("A", "X")
SINGLE_UNIT = 0.9
SHARED_TREE = "shared clock tree"
OTHER = "other"


# Value dump
def read_scopes(stream, path):
    """Pins of every cell scope directly below the dumped level, and the level's own signals."""
    level = {}
    cells = {}
    depth = 0
    base = None
    for number, line in enumerate(stream, start=1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            if len(fields) != 4:
                raise ParseError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            depth += 1
            if depth == 3:
                base = fields[2]
            elif depth == 4:
                scope = fields[2]
                if scope in cells:
                    raise ParseError(f"{path}:{number}: scope {scope} appears twice")
                cells[scope] = {}
        elif fields[0] == "$upscope":
            depth -= 1
        elif fields[0] == "$var":
            if len(fields) < 6:
                raise ParseError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if depth == 3:
                level[fields[4]] = (fields[3], int(fields[2]))
            elif depth == 4:
                cells[scope][fields[4]] = (fields[3], int(fields[2]))
        elif fields[0] == "$enddefinitions":
            if base is None or not cells:
                raise ParseError(f"{path}: no cell scopes below a dumped level")
            return base, level, cells, number
        elif fields[0] in ("$date", "$version", "$timescale", "$comment") or fields[0] == "$end" \
                or line.startswith((" ", "\t")) or fields[-1] == "$end":
            continue
        else:
            raise ParseError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    raise ParseError(f"{path}: no end of the definitions")


def stream_changes(stream, path, watched, first_line):
    """Yields (time, {code: value}) for every time step, with the values of watched codes only."""
    time = None
    changes = {}
    number = first_line
    for number, line in enumerate(stream, start=first_line):
        head = line[:1]
        if head in "01xzXZ" and head:
            code = line[1:].rstrip("\n")
            if code in watched:
                changes[code] = head.lower()
        elif head == "#":
            if time is not None:
                yield time, changes
            try:
                time = int(line[1:])
            except ValueError:
                raise ParseError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            changes = {}
        elif head in "bBrR":
            fields = line.split()
            if len(fields) != 2:
                raise ParseError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if fields[1] in watched:
                if head in "rR":
                    raise ParseError(f"{path}:{number}: a real value on a watched signal")
                changes[fields[1]] = fields[0][1:].lower()
        elif line.startswith(("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end")) or not line.strip():
            continue
        else:
            raise ParseError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if time is None:
        raise ParseError(f"{path}: no time steps")
    yield time, changes


def vector(value, width):
    """Integer of a vector value, or None where a bit is unknown."""
    if "x" in value or "z" in value:
        return None
    return int(value, 2) if len(value) <= width else None


# Netlist groups
def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$", 1)[0])


def units_of(names, netlist):
    units = {}
    unnamed = [name for name in names if "." not in name and power_table.UNNAMED.search(name)]
    attributed = power_table.attribute(unnamed, netlist) if unnamed else {}
    for name in names:
        if "." in name:
            units[name] = power_table.unit_of(name)
        elif name in attributed:
            units[name] = attributed[name]
        else:
            units[name] = next((label for label, pattern in power_table.FLAT_GROUPS if pattern.match(name)), OTHER)
    return units


def read_group_file(folder):
    groups, _ = power_table.read_groups(folder)
    clock = {name for name, kinds in groups.items() if "clock" in kinds}
    sequential = {name for name, kinds in groups.items() if "sequential" in kinds}
    return clock, sequential


# Analysis
def analyse(arguments):
    instances = power_table.read_instances(arguments.signoff)
    clock_cells, sequential = read_group_file(arguments.signoff)
    flops = sorted(name for name in sequential if not instances[name]["cell"].startswith("RM_"))
    netlist = power_table.read_netlist(arguments.netlist)
    missing = [name for name in flops + sorted(clock_cells) if name not in netlist[0]]
    if missing:
        raise ParseError(f"{arguments.netlist}: no instance {missing[0]} of the power table")

    path = arguments.vcd
    if not path.is_file():
        raise ParseError(f"{path}: no such file")
    with open(path, buffering=1 << 22) as stream:
        base, level, cells, header_lines = read_scopes(stream, path)

        def pin(cell, name):
            if cell not in cells or name not in cells[cell]:
                raise ParseError(f"{path}: no pin {name} of {cell} in the dump")
            return cells[cell][name][0]

        # Registers and the clock network
        flop_clock = {name: pin(name, "CLK") for name in flops}
        flop_output = {name: pin(name, "Q") for name in flops}
        output_owners = defaultdict(list)
        for name, code in flop_output.items():
            output_owners[code].append(name)
        clock_input = {}
        clock_output = {}
        for name in sorted(clock_cells):
            input_pin, output_pin = CLOCK_PINS.get(instances[name]["cell"], BUFFER_PINS)
            clock_input[name] = pin(name, input_pin)
            clock_output[name] = pin(name, output_pin)
        driver = {}
        for name, code in clock_output.items():
            if code in driver:
                raise ParseError(f"{path}: clock net {code} has two drivers")
            driver[code] = name
        parent = {code: clock_input[name] for code, name in driver.items()}
        flop_group = {name: register_group(name) for name in flops}
        groups_on_net = defaultdict(set)
        for name, code in flop_clock.items():
            groups_on_net[code].add(flop_group[name])
        cells_on_net = defaultdict(list)
        for name, code in clock_input.items():
            cells_on_net[code].append(name)
        clock_nets = set(flop_clock.values()) | set(clock_input.values())

        # Macros and update flags
        macro_codes = {}
        macro_widths = {}
        for macro in COUNT_MACROS:
            scope = f"{macro}.u_macro"
            macro_codes[macro] = {name: pin(scope, name) for name in MACRO_PINS}
            macro_widths[macro] = cells[scope]["B_DIN"][1]
        flag_codes = {}
        for key, register in UPDATE_FLAGS.items():
            found = [name for name in flops if name.split("$", 1)[0] == register]
            if len(found) != 1:
                raise ParseError(f"{path}: {len(found)} registers named {register}")
            flag_codes[key] = flop_output[found[0]]
        if "clk" not in level:
            raise ParseError(f"{path}: no clk at {base}")
        clock_port = level["clk"][0]

        watched = clock_nets | set(flop_output.values()) | set(flag_codes.values()) | {clock_port}
        for codes in macro_codes.values():
            watched |= set(codes.values())

        state = {}
        net_edges = Counter()
        changed_on_edge = Counter()
        changed_off_edge = Counter()
        cell_edges = Counter()
        cell_idle_edges = Counter()
        group_edges = Counter()
        group_changed = Counter()
        cycles = 0
        stored = {macro: {} for macro in COUNT_MACROS}
        pending_read = {macro: None for macro in COUNT_MACROS}
        macro_figures = {macro: Counter() for macro in COUNT_MACROS}
        recent_reads = []
        update_figures = Counter()
        first_update = False

        for time, changes in stream_changes(stream, path, watched, header_lines + 1):
            rising = {code for code, value in changes.items()
                      if value == "1" and code in clock_nets and state.get(code) == "0"}
            changed = set()
            for code, value in changes.items():
                if code in output_owners and value != state.get(code):
                    changed.update(output_owners[code])
            active = set()
            changed_groups = set()
            for name in changed:
                code = flop_clock[name]
                if code in rising:
                    changed_on_edge[name] += 1
                    changed_groups.add(flop_group[name])
                    while code is not None and code not in active:
                        active.add(code)
                        code = parent.get(code)
                else:
                    changed_off_edge[name] += 1
            clocked_groups = set()
            for code in rising:
                clocked_groups |= groups_on_net.get(code, set())
            for group in clocked_groups:
                group_edges[group] += 1
                if group in changed_groups:
                    group_changed[group] += 1
            for code in rising:
                net_edges[code] += 1
                for name in cells_on_net.get(code, ()):
                    cell_edges[name] += 1
                    if clock_output[name] not in active:
                        cell_idle_edges[name] += 1

            if changes.get(clock_port) == "1" and state.get(clock_port) == "0":
                cycles += 1
                # The write-back slot (cycle 3) follows the update cycle of its word.
                macro_edge(state, macro_codes, macro_widths, stored, pending_read, macro_figures, first_update)
                reads = all(state.get(macro_codes[macro]["A_MEN"]) == "1" for macro in COUNT_MACROS)
                recent_reads = (recent_reads + [reads])[-3:]
                flags = {key: state.get(code) for key, code in flag_codes.items()}
                first_update = flags["valid"] == "1" and flags["sample"] == "1" and flags["first"] == "1"
                if flags["valid"] == "1" and flags["sample"] == "1":
                    update_figures["updates"] += 1
                    if len(recent_reads) < 3 or not recent_reads[0]:
                        raise ParseError(f"{path}: update at {time} ps without a count read two cycles before")
                    if flags["first"] == "1":
                        update_figures["first"] += 1
                        if flags["full"] == "0":
                            update_figures["unused"] += 1
                    elif flags["first"] != "0":
                        update_figures["unknown"] += 1
            state.update(changes)

    return {
        "cycles": cycles,
        "flops": {name: {"edges": net_edges[flop_clock[name]], "changed": changed_on_edge[name],
                         "changed_off_edge": changed_off_edge[name]} for name in flops},
        "clock_cells": {name: {"edges": cell_edges[name], "idle": cell_idle_edges[name]} for name in clock_cells},
        "clock_sinks": clock_sinks(flops, flop_clock, parent, clock_output),
        "macros": {macro: dict(figures) for macro, figures in macro_figures.items()},
        "updates": dict(update_figures),
        "group_edges": {group: (group_edges[group], group_changed[group]) for group in group_edges},
        "instances": instances,
        "netlist": netlist,
    }


def clock_sinks(flops, flop_clock, parent, clock_output):
    """Registers below each clock cell, through any depth of the tree."""
    below = defaultdict(list)
    for name in flops:
        code = flop_clock[name]
        seen = set()
        while code is not None:
            if code in seen:
                raise ParseError(f"the clock network loops at net {code}")
            seen.add(code)
            below[code].append(name)
            code = parent.get(code)
    return {cell: below.get(code, []) for cell, code in clock_output.items()}


def macro_edge(state, macro_codes, macro_widths, stored, pending_read, figures, first_word):
    """Writes and reads of the count macros at one clock edge, from the pin values before it. A write keeps the
    slice when its data equals the word last written to that address, or else the word last read from it."""
    for macro, codes in macro_codes.items():
        width = macro_widths[macro]
        counts = figures[macro]
        address = pending_read[macro]
        if address is not None:
            data = vector(state.get(codes["A_DOUT"], "x"), width)
            if data is None:
                counts["unknown_reads"] += 1
            elif address not in stored[macro]:
                stored[macro][address] = data
                counts["read_filled"] += 1
            elif stored[macro][address] != data:
                counts["read_mismatch"] += 1
        pending_read[macro] = None
        if state.get(codes["A_MEN"]) == "1":
            counts["reads"] += 1
            pending_read[macro] = vector(state.get(codes["A_ADDR"], "x"), 8)
        elif state.get(codes["A_MEN"]) != "0":
            counts["unknown_enables"] += 1
        if state.get(codes["B_MEN"]) == "1":
            if state.get(codes["B_WEN"]) != "1":
                raise ParseError(f"{macro}: port B enabled without its write enable")
            counts["writes"] += 1
            address = vector(state.get(codes["B_ADDR"], "x"), 8)
            data = vector(state.get(codes["B_DIN"], "x"), width)
            if address is None:
                counts["unknown_writes"] += 1
                continue
            previous = stored[macro].get(address)
            if previous is None:
                counts["first_writes"] += 1
            elif previous == data:
                counts["unchanged_writes"] += 1
                if first_word:
                    counts["unchanged_first_writes"] += 1
            stored[macro][address] = data
            if pending_read[macro] == address:
                # A read of the address written at the same edge returns the old word: skip it.
                pending_read[macro] = None
        elif state.get(codes["B_MEN"]) != "0":
            counts["unknown_enables"] += 1


# Figures
def to_mw(count, energy_pj, cycles, clock_mhz):
    return count * energy_pj * clock_mhz / cycles * 1e-3 if cycles else 0.0


def read_monitor(path):
    """Accesses of the count macros from the bench monitor's netlist run."""
    figures = {}
    for number, line in enumerate(power_table.read_text(path).splitlines(), start=1):
        fields = line.split()
        if len(fields) == 9 and fields[0] == "macro" and fields[3:9:2] == ["reads", "writes", "changing_writes"]:
            try:
                figures[fields[1]] = {"reads": int(fields[4]), "writes": int(fields[6]), "changing": int(fields[8])}
            except ValueError:
                raise ParseError(f"{path}:{number}: cannot parse '{line}'")
        elif len(fields) == 2 and fields[0] in ("tap", "cycles", "lines", "unknown_enables"):
            figures[fields[0]] = fields[1]
        else:
            raise ParseError(f"{path}:{number}: cannot parse '{line}'")
    for macro in COUNT_MACROS:
        if macro not in figures:
            raise ParseError(f"{path}: no counts of {macro}")
    return figures


SCAN_COUNT = re.compile(r"^\S+: (\d+) scan-only repeaters \(.*\); \d+ of them hold cells$")
SCAN_POWER = re.compile(r"^\S+: the (\d+) scan-only repeaters take (\S+) mW$")


def scan_repeaters(def_path, power_path):
    for path in (def_path, power_path):
        if not path.is_file():
            raise ParseError(f"{path}: no such file")
    script = Path(__file__).resolve().parent / "scan_buffer_count.py"
    run = subprocess.run([sys.executable, str(script), str(def_path), "--power", str(power_path)],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise ParseError(f"scan_buffer_count.py failed: {run.stderr.strip() or run.stdout.strip()}")
    lines = run.stdout.splitlines()
    if len(lines) != 2 or not SCAN_COUNT.match(lines[0]) or not SCAN_POWER.match(lines[1]):
        raise ParseError(f"scan_buffer_count.py: cannot parse '{run.stdout.strip()}'")
    count, power = SCAN_POWER.match(lines[1]).groups()
    return {"count": int(count), "mw": float(power)}


def partition(arguments):
    found = analyse(arguments)
    instances = found["instances"]
    cycles = found["cycles"]
    if cycles == 0:
        raise ParseError(f"{arguments.vcd}: no rising edge of clk")
    clock_mhz = arguments.clock_mhz
    monitor = read_monitor(arguments.counts)
    result = {"label": arguments.label, "cycles": cycles, "clock_mhz": clock_mhz,
              "power_mw": sum(row["total"] for row in instances.values())}

    # Count writes and reads
    macros = {}
    energies = {}
    for macro in COUNT_MACROS:
        cell = instances[f"{macro}.u_macro"]["cell"]
        if cell not in energies:
            library = arguments.sram_lib / f"{cell}_{arguments.corner}.lib"
            energy = power_table.clock_energies(library, cell, "A")
            energies[cell] = {"read": energy[(1, 0, 1)], "write": energy[(1, 1, 0)], "idle_write": energy[(0, 1, 0)]}
        figures = found["macros"][macro]
        expected = monitor[macro]
        if (figures.get("reads", 0), figures.get("writes", 0)) != (expected["reads"], expected["writes"]):
            raise ParseError(f"{macro}: {figures.get('reads', 0)} reads and {figures.get('writes', 0)} writes in the "
                             f"dump against {expected['reads']} and {expected['writes']} of the monitor")
        if figures.get("unknown_writes", 0):
            raise ParseError(f"{macro}: {figures['unknown_writes']} writes to an unknown address")
        unchanged = figures.get("unchanged_writes", 0)
        # The monitor compares with the word last written only, so its figure sets a floor for the dump's.
        if unchanged < expected["writes"] - expected["changing"]:
            raise ParseError(f"{macro}: {unchanged} unchanged writes in the dump, fewer than the monitor's "
                             f"{expected['writes'] - expected['changing']}")
        macros[macro] = {"cell": cell, "reads": figures.get("reads", 0), "writes": figures.get("writes", 0),
                         "unchanged": unchanged,
                         "monitor_unchanged": expected["writes"] - expected["changing"],
                         "first_writes": figures.get("first_writes", 0),
                         "unchanged_first": figures.get("unchanged_first_writes", 0),
                         "read_filled": figures.get("read_filled", 0),
                         "read_mismatch": figures.get("read_mismatch", 0),
                         "unknown_reads": figures.get("unknown_reads", 0),
                         "unused_reads": found["updates"].get("unused", 0),
                         "write_pj": energies[cell]["write"], "read_pj": energies[cell]["read"],
                         "idle_write_pj": energies[cell]["idle_write"],
                         "power_mw": instances[f"{macro}.u_macro"]["total"]}
        macros[macro]["unchanged_mw"] = to_mw(unchanged, energies[cell]["write"], cycles, clock_mhz)
        macros[macro]["unused_read_mw"] = to_mw(macros[macro]["unused_reads"], energies[cell]["read"], cycles,
                                                clock_mhz)
    result["macros"] = macros
    result["updates"] = found["updates"]

    # Registers
    flops = found["flops"]
    units = units_of(sorted(flops), found["netlist"])
    registers = {}
    for name, figures in flops.items():
        edges = figures["edges"]
        unchanged = edges - figures["changed"]
        if unchanged < 0:
            raise ParseError(f"{name}: more output changes than clock edges")
        internal = instances[name]["internal"]
        registers[name] = {"unit": units[name], "group": register_group(name), "edges": edges,
                           "unchanged": unchanged, "changed_off_edge": figures["changed_off_edge"],
                           "internal_mw": internal, "power_mw": instances[name]["total"],
                           "unchanged_mw": internal * unchanged / edges if edges else 0.0}
    result["registers"] = summarise(registers)
    result["registers"]["clock_only_mw"] = clock_only(registers)
    # Edges at which no flop of the group changes, for which a clock gate on the group's load condition is enough
    for group, figures in result["registers"]["groups"].items():
        edges, changed = found["group_edges"].get(group, (0, 0))
        figures["word_edges"] = edges
        figures["word_unchanged"] = edges - changed
        figures["word_unchanged_mw"] = figures["internal_mw"] * (edges - changed) / edges if edges else 0.0
    result["registers"]["word_unchanged_mw"] = sum(figures["word_unchanged_mw"]
                                                   for figures in result["registers"]["groups"].values())
    result["register_rows"] = registers

    # Clock network
    clock = {}
    for name, figures in found["clock_cells"].items():
        sinks = found["clock_sinks"][name]
        sink_units = Counter(registers[sink]["unit"] for sink in sinks)
        unit = power_table.unit_of(name)
        if unit is None and sink_units:
            top, count = min(sink_units.items(), key=lambda item: (-item[1], item[0]))
            unit = top if count >= SINGLE_UNIT * len(sinks) else SHARED_TREE
        sink_edges = sum(registers[sink]["edges"] for sink in sinks)
        sink_unchanged = sum(registers[sink]["unchanged"] for sink in sinks)
        total = instances[name]["total"]
        edges = figures["edges"]
        clock[name] = {"unit": unit or OTHER, "edges": edges, "idle": figures["idle"], "sinks": len(sinks),
                       "power_mw": total, "idle_mw": total * figures["idle"] / edges if edges else 0.0,
                       "share_mw": total * sink_unchanged / sink_edges if sink_edges else 0.0}
    result["clock"] = {
        "cells": len(clock), "power_mw": sum(cell["power_mw"] for cell in clock.values()),
        "idle_mw": sum(cell["idle_mw"] for cell in clock.values()),
        "share_mw": sum(cell["share_mw"] for cell in clock.values()),
        "units": {unit: sum(cell["idle_mw"] for cell in clock.values() if cell["unit"] == unit)
                  for unit in sorted({cell["unit"] for cell in clock.values()})},
        "gates_idle_mw": sum(cell["idle_mw"] for name, cell in clock.items()
                             if instances[name]["cell"] in CLOCK_PINS),
    }

    result["scan"] = scan_repeaters(arguments.def_file, arguments.signoff / "power" / "instances.tsv")
    return result


def clock_only(registers):
    """Power of the unchanged edges when each edge costs e and each output change a further c, with e and c fitted
    over every clocked flop by least squares."""
    rows = [(row["edges"], row["edges"] - row["unchanged"], row["internal_mw"]) for row in registers.values()
            if row["edges"]]
    ee = sum(e * e for e, _, _ in rows)
    ec = sum(e * c for e, c, _ in rows)
    cc = sum(c * c for _, c, _ in rows)
    ep = sum(e * p for e, _, p in rows)
    cp = sum(c * p for _, c, p in rows)
    determinant = ee * cc - ec * ec
    if not rows or determinant == 0:
        raise ParseError("cannot fit the flops' edge and change energies")
    per_edge = (ep * cc - cp * ec) / determinant
    return sum(per_edge * (e - c) for e, c, _ in rows)


def summarise(registers):
    units = defaultdict(Counter)
    groups = defaultdict(Counter)
    for row in registers.values():
        for key, target in ((row["unit"], units), (row["group"], groups)):
            target[key]["count"] += 1
            for field in ("edges", "unchanged", "internal_mw", "power_mw", "unchanged_mw"):
                target[key][field] += row[field]
    return {"count": len(registers),
            "edges": sum(row["edges"] for row in registers.values()),
            "unchanged": sum(row["unchanged"] for row in registers.values()),
            "changed_off_edge": sum(row["changed_off_edge"] for row in registers.values()),
            "internal_mw": sum(row["internal_mw"] for row in registers.values()),
            "power_mw": sum(row["power_mw"] for row in registers.values()),
            "unchanged_mw": sum(row["unchanged_mw"] for row in registers.values()),
            "units": {key: dict(value) for key, value in units.items()},
            "groups": {key: dict(value) for key, value in groups.items()}}


# Tables
def mw(value):
    return f"{value:.3f}"


def figure(results, getter):
    return [mw(getter(result)) for result in results]


def render(results, top_scan, group_count):
    labels = [result["label"] for result in results]
    head = ["cause"] + [f"{label} mW" for label in labels] + ["how measured"]
    cycles = ", ".join(f"{result['label']} {result['cycles']}" for result in results)
    first = results[0]
    rows = []

    def macro_sum(result, key, kind=None):
        return sum(macro[key] for name, macro in result["macros"].items() if kind is None or kind in name)

    energies = sorted({(macro["cell"], macro["write_pj"], macro["read_pj"], macro["idle_write_pj"])
                       for macro in first["macros"].values()})
    energy_text = "; ".join(f"{power_table.macro_kind(cell)} write {write:.2f} pJ, read {read:.2f} pJ"
                            for cell, write, read, _ in energies)
    idle_text = ", ".join(f"{idle:.2f}" for _, _, _, idle in energies)

    rows.append(["(a) count writes that keep the stored slice"] + figure(results, lambda r: macro_sum(r, "unchanged_mw"))
                + [f"Port B writes in the dump (``B_MEN`` high at a clock edge) whose ``B_DIN`` equals the word last "
                   f"written to that address, or read from it before any write; writes x Liberty typical energy "
                   f"({energy_text}) x {first['clock_mhz']:g} MHz / cycles of the run ({cycles}). A suppressed "
                   f"write still costs the idle clock ({idle_text} pJ), so the saving is 1.5 to 2.7% less. "
                   f"Writes of a window's first line among them: "
                   + " / ".join(f"{macro_sum(r, 'unchanged_first')} of {macro_sum(r, 'unchanged')}" for r in results)
                   + ". The monitor's counts of the same runs (word last written) agree: "
                   + " / ".join(str(macro_sum(r, "monitor_unchanged")) for r in results) + "."])
    for label, kind in (("256x32", "_low"), ("256x32", "_mid"), ("256x16", "_high")):
        writes = " / ".join(f"{macro_sum(r, 'unchanged', kind)} of {macro_sum(r, 'writes', kind)}" for r in results)
        rows.append([f"   of them ``u_count{kind}`` (both sub-lanes, {label})"]
                    + figure(results, lambda r, kind=kind: macro_sum(r, "unchanged_mw", kind))
                    + [f"unchanged of all writes: {writes}"])
    unused = " / ".join(f"{r['updates'].get('unused', 0)} of {r['updates'].get('updates', 0)}" for r in results)
    rows.append(["(b) count reads whose data is not used"] + figure(results, lambda r: macro_sum(r, "unused_read_mw"))
                + [f"Words whose update cycle (cycle 2) has ``valid_pipe[2]``, ``sample_2`` and ``update_first`` high "
                   f"and ``full_2`` low: a first line that is not full forms its count word without the read data, "
                   f"and the rank stages take no word. Each such word read all six count macros two cycles before "
                   f"(checked in the dump); words of such lines among all updated words: {unused}."])
    rows.append(["(c) registers clocked while their output holds"]
                + figure(results, lambda r: r["registers"]["unchanged_mw"])
                + ["For every flop, rising edges at its CLK pin and the edges after which its Q is unchanged, from the "
                   "dump; the flop's internal power in the sign-off power table x unchanged / all edges. Internal "
                   "power of a flop is mostly its clock pin, but an edge that changes Q costs more, so the figure "
                   "is an upper estimate. Switching and leakage stay with the useful edges. Fitting each flop's "
                   "internal power as e x edges + c x output changes over all flops and counting e alone gives "
                   + " / ".join(mw(r["registers"]["clock_only_mw"]) for r in results) + " mW."])
    units = sorted({unit for r in results for unit in r["registers"]["units"]},
                   key=lambda unit: -max(r["registers"]["units"].get(unit, {}).get("unchanged_mw", 0) for r in results))
    for unit in units:
        values = [r["registers"]["units"].get(unit, {}) for r in results]
        if max(value.get("unchanged_mw", 0) for value in values) < 0.005:
            continue
        shares = " / ".join(f"{100 * v.get('unchanged', 0) / v['edges']:.0f}%" if v.get("edges") else "-"
                            for v in values)
        name = f"``{unit}``" if unit.startswith("u_") else unit
        rows.append([f"   of them {name}"] + [mw(value.get("unchanged_mw", 0)) for value in values]
                    + [f"{values[0].get('count', 0)} flops; unchanged edges {shares}"])
    rows.append(["   of (c), edges at which the whole register group holds"]
                + figure(results, lambda r: r["registers"]["word_unchanged_mw"])
                + ["A group is a register's bits (bit indices dropped from the instance name). The group's internal "
                   "power x its edges at which none of its flops changes / its edges: what a clock gate on each "
                   "group's load condition could save. The rest of (c) is bits that hold while others of the same "
                   "word change."])
    rows.append(["(d) clock tree feeding only such registers"] + figure(results, lambda r: r["clock"]["idle_mw"])
                + ["For every clock buffer, delay cell and clock gate, the rising edges at its input at which no "
                   "flop below it (through the whole tree) changes Q, from the dump; the cell's total power x those "
                   "edges / all its input edges. A gate counts its closed cycles too. Sharing each cell's power out "
                   "by the unchanged share of its flops' edges instead gives "
                   + " / ".join(mw(r["clock"]["share_mw"]) for r in results) + " mW; clock gates alone "
                   + " / ".join(mw(r["clock"]["gates_idle_mw"]) for r in results) + " mW."])
    rows.append(["(e) scan-only repeaters"] + figure(results, lambda r: r["scan"]["mw"])
                 + ["scripts/scan_buffer_count.py on the partition's final DEF with its power table: "
                    + " / ".join(str(r["scan"]["count"]) for r in results) + " repeaters."])
    rows.append(["sum of (a) to (e)"] + figure(results, causes_sum)
                + ["(b) and (a) are macro power, (c) register power, (d) clock power and (e) other cells, so the "
                   "rows do not overlap."])
    rows.append(["partition power"] + figure(results, lambda r: r["power_mw"])
                + ["Sum of the power table (typical corner, sign-off's own workload activity)."])
    parts = [power_table.table("Partition power by cause on the workload (mW)", head, rows, widths=[30, 8, 8, 54])]

    # Macros in detail
    rows = []
    for name in COUNT_MACROS:
        row = [f"``{name}``"]
        for r in results:
            macro = r["macros"][name]
            row += [str(macro["writes"]), str(macro["unchanged"]), str(macro["monitor_unchanged"]),
                    str(macro["read_filled"]), mw(macro["unchanged_mw"]), mw(macro["power_mw"])]
        rows.append(row)
    head = ["macro"] + [f"{label} {column}" for label in labels
                        for column in ("writes", "unchanged", "monitor", "read-filled", "unchanged mW", "macro mW")]
    parts.append(power_table.table("Count writes that keep the stored slice, per macro (monitor: writes equal to the "
                                   "word last written, from the bench monitor's counts; read-filled: addresses whose "
                                   "word was first known from a read)", head, rows))

    # Register groups
    groups = sorted({group for r in results for group in r["registers"]["groups"]},
                    key=lambda group: -max(r["registers"]["groups"].get(group, {}).get("unchanged_mw", 0)
                                           for r in results))
    rows = []
    for group in groups[:group_count]:
        values = [r["registers"]["groups"].get(group, {}) for r in results]
        row = [f"``{group}``", str(max(value.get("count", 0) for value in values))]
        for value in values:
            edges = value.get("edges", 0)
            word_edges = value.get("word_edges", 0)
            row += [f"{100 * value.get('unchanged', 0) / edges:.0f}" if edges else "-",
                    mw(value.get("unchanged_mw", 0)),
                    f"{100 * value.get('word_unchanged', 0) / word_edges:.0f}" if word_edges else "-",
                    mw(value.get("word_unchanged_mw", 0))]
        rows.append(row)
    head = ["register group", "flops"] + [f"{label} {column}" for label in labels
                                          for column in ("bit edges held (%)", "mW", "group edges held (%)",
                                                         "mW")]
    parts.append(power_table.table(f"Registers clocked while their output holds, largest {group_count} groups",
                                   head, rows))

    # Clock tree by unit
    units = sorted({unit for r in results for unit in r["clock"]["units"]},
                   key=lambda unit: -max(r["clock"]["units"].get(unit, 0) for r in results))
    rows = [[f"``{unit}``" if unit.startswith("u_") else unit] + [mw(r["clock"]["units"].get(unit, 0)) for r in results]
            for unit in units]
    rows.append(["total of the clock network"] + figure(results, lambda r: r["clock"]["power_mw"]))
    parts.append(power_table.table("Clock tree feeding only unchanged registers, by the unit of the registers below",
                                   ["unit"] + [f"{label} mW" for label in labels], rows))

    if top_scan:
        rows = [[label, str(scan["count"]), mw(scan["mw"])] for label, scan in top_scan]
        parts.append(power_table.table("Scan-only repeaters of the top's own cells",
                                       ["level", "repeaters", "mW"], rows))

    # Checks
    lines = []
    for r in results:
        reads = sum(m["read_mismatch"] for m in r["macros"].values())
        unknown = sum(m["unknown_reads"] for m in r["macros"].values())
        lines.append(f"{r['label']}: {r['cycles']} cycles; {r['registers']['count']} flops, "
                     f"{r['registers']['unchanged']} of {r['registers']['edges']} edges unchanged; "
                     f"{r['registers']['changed_off_edge']} output changes away from a clock edge (resets); "
                     f"count reads that disagree with the tracked word {reads}, with unknown data {unknown}; "
                     f"updates with an unknown first flag {r['updates'].get('unknown', 0)}.")
    parts.append("\n".join(f"* {line}" for line in lines) + "\n")
    return "\n".join(parts)


def causes_sum(result):
    return (sum(macro["unchanged_mw"] + macro["unused_read_mw"] for macro in result["macros"].values())
            + result["registers"]["unchanged_mw"] + result["clock"]["idle_mw"] + result["scan"]["mw"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("partition", help="figures of one partition build, as JSON")
    run.add_argument("--label", required=True, help="release name for the table")
    run.add_argument("--vcd", type=Path, required=True, help="the workload's value dump of the partition")
    run.add_argument("--counts", type=Path, required=True, help="the bench monitor's counts of the same run")
    run.add_argument("--netlist", type=Path, required=True)
    run.add_argument("--def", dest="def_file", type=Path, required=True, help="the partition's final DEF")
    run.add_argument("--signoff", type=Path, required=True,
                     help="sign-off output folder of the build (power/instances.tsv and power/clocks.log)")
    run.add_argument("--sram-lib", type=Path,
                     default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    run.add_argument("--corner", default="typ_1p20V_25C")
    run.add_argument("--clock-mhz", type=float, default=150.0)
    run.add_argument("--output", type=Path, required=True)
    tables = commands.add_parser("table", help="reStructuredText tables from the JSON of each build")
    tables.add_argument("results", type=Path, nargs="+")
    tables.add_argument("--top-scan", nargs=3, action="append", default=[], metavar=("LABEL", "DEF", "POWER"),
                        help="also count the scan-only repeaters of a top level")
    tables.add_argument("--groups", type=int, default=15)
    arguments = parser.parse_args()

    try:
        if arguments.command == "partition":
            result = partition(arguments)
            arguments.output.write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
            print(f"{arguments.output}: {result['label']}, causes {causes_sum(result):.3f} of "
                  f"{result['power_mw']:.3f} mW")
        else:
            results = []
            for path in arguments.results:
                try:
                    results.append(json.loads(power_table.read_text(path)))
                except json.JSONDecodeError as error:
                    raise ParseError(f"{path}: {error}")
            top_scan = [(label, scan_repeaters(Path(def_file), Path(power)))
                        for label, def_file, power in arguments.top_scan]
            sys.stdout.write(render(results, top_scan, arguments.groups))
    except (ParseError, OSError, KeyError) as error:
        print(f"power_causes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

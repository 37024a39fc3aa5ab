#!/usr/bin/env python3
"""Power of one sign-off run by class, unit and macro, with the macros' accesses, as reStructuredText tables."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE_MW = 0.001
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

# Cells that repair and the tree builder named at the level itself, by name prefix
FLAT_GROUPS = (
    ("clock tree cells", re.compile(r"(clkbuf|clkload|read_skew|entry_gate_skew|clock_balance)")),
    ("hold buffers", re.compile(r"hold\d")),
    ("repair buffers", re.compile(r"(rebuffer|fanout|load_slew|max_length|max_cap|remap|wire|split|slew_repeater)\d")),
    ("scan port buffers", re.compile(r"scan_(in|out)_\d+_port_buffer|port_buffer_scan_")),
    ("port buffers", re.compile(r"(input|output)\d|pin_buffer_|port_buffer_")),
    ("spare cells", re.compile(r"spare_")),
    ("fill and decap cells", re.compile(r"FILLER_|TAP_|PHY_")),
    ("antenna diodes", re.compile(r"ANTENNA_")),
)
UNNAMED = re.compile(r"_\d+_$")
UNPLACED = "logic without a unit"


class ParseError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ParseError(f"{path}: no such file")
    return path.read_text()


def read_figures(folder):
    report = json.loads(read_text(folder / "report.json"))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ParseError(f"{folder / 'report.json'}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_line_cycles(folder):
    """The workload's measured line period, which sign-off's bench check reads from the run."""
    figures = json.loads(read_text(folder / "report.json")).get("figures", {})
    if "bench_line_cycles" not in figures:
        raise ParseError(f"{folder / 'report.json'}: no figure bench_line_cycles (give --line-cycles)")
    return round(float(figures["bench_line_cycles"]))


def clock_mhz(clocks, folder):
    if "clk" not in clocks:
        raise ParseError(f"{folder / 'power' / 'clocks.log'}: no clock clk (give --clock-mhz)")
    # The period is kept to the picosecond (6.667 ns for 150 MHz), so the frequency is rounded to 0.1 MHz.
    return round(1e-6 / clocks["clk"], 1)


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ParseError(f"{path}:1: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            raise ParseError(f"{path}:{number}: cannot parse '{line}'")
        if not math.isclose(sum(power[:3]), power[3], rel_tol=1e-6, abs_tol=1e-12):
            raise ParseError(f"{path}:{number}: parts do not add up to the total")
        instances[fields[0]] = {"cell": fields[1], "internal": power[0], "switching": power[1],
                                "leakage": power[2], "total": power[3]}
    return instances


def read_groups(folder):
    path = folder / "power" / "clocks.log"
    groups = {}
    clocks = {}
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
            groups.setdefault(fields[2], set()).add(fields[1])
        elif len(fields) == 4 and fields[0] == "CLOCK":
            clocks[fields[1]] = float(fields[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise ParseError(f"{path}:{number}: cannot parse '{line}'")
    if not finished:
        raise ParseError(f"{path}: the run did not finish")
    return groups, clocks


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    depth = 0
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if depth == 0:
            match = ACTIVITY.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise ParseError(f"{path}:{number}: cannot parse '{line}'")
                continue
            if not line.startswith("foreach "):
                raise ParseError(f"{path}:{number}: cannot parse '{line}'")
        # The annotation loop at the end of the file
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise ParseError(f"{path}:{number}: unbalanced braces")
    if depth != 0:
        raise ParseError(f"{path}: unbalanced braces at the end")
    return activity


# Liberty
SIMPLE_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;?\s*$')


def liberty_tokens(text):
    """Tokens of a Liberty file, with each simple attribute as one (name, value) tuple: the kit's files leave
    out the semicolon after some of them."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    for line in text.splitlines():
        match = SIMPLE_ATTRIBUTE.match(line)
        if match:
            tokens.append((match.group(1), match.group(2).strip('"')))
        else:
            tokens.extend(re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', line))
    return tokens


def liberty_groups(tokens):
    """Nested groups as (kind, name, attributes, children)."""
    root = ("library_file", "", {}, [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if isinstance(token, tuple):
            stack[-1][2][token[0]] = token[1]
            i += 1
        elif token == "}":
            if len(stack) == 1:
                raise ParseError("unbalanced Liberty groups")
            stack.pop()
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            close = tokens.index(")", i)
            arguments = [t.strip('"') for t in tokens[i + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, ",".join(arguments), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                i = close + 2
            else:
                stack[-1][2][token] = arguments
                i = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        elif token == ";":
            i += 1
        else:
            raise ParseError(f"cannot parse Liberty near '{token}'")
    if len(stack) != 1:
        raise ParseError("unbalanced Liberty groups")
    return root


def evaluate(expression, state):
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"}
    if not names <= set(state):
        raise ParseError(f"condition '{expression}' names an unknown pin")
    return eval(python, {"__builtins__": {}}, dict(state))


def clock_energies(library_path, cell_name, port):
    """Energy of one clock cycle (pJ) of a port's clock pin in each state of MEN, WEN and REN."""
    root = liberty_groups(liberty_tokens(read_text(library_path)))
    cells = [group for library in root[3] for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ParseError(f"{library_path}: no cell {cell_name}")
    pins = [group for group in cells[0][3] if group[0] == "pin" and group[1] == f"{port}_CLK"]
    if len(pins) != 1:
        raise ParseError(f"{library_path}: no pin {port}_CLK")
    energies = {}
    for power in (group for group in pins[0][3] if group[0] == "internal_power"):
        when = power[2].get("when")
        if when is None:
            raise ParseError(f"{library_path}: {port}_CLK internal power without a condition")
        energy = 0.0
        for table in power[3]:
            values = table[2].get("values")
            if table[0] not in ("rise_power", "fall_power") or values is None or len(values) != 1:
                raise ParseError(f"{library_path}: {port}_CLK: {table[0]} is not a scalar")
            energy += float(values[0])
        for men in (0, 1):
            for wen in (0, 1):
                for ren in (0, 1):
                    state = {f"{port}_MEN": men, f"{port}_WEN": wen, f"{port}_REN": ren}
                    if evaluate(when, state):
                        if (men, wen, ren) in energies:
                            raise ParseError(f"{library_path}: {port}_CLK: two conditions overlap")
                        energies[(men, wen, ren)] = energy
    if len(energies) != 8:
        raise ParseError(f"{library_path}: {port}_CLK: conditions leave states open")
    return energies


# Netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    text = read_text(path)
    drivers = defaultdict(set)
    sinks = defaultdict(set)
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            net = net.lstrip("\\").strip()
            (drivers if pin in OUTPUT_PINS else sinks)[net].add(name)
    if not cells:
        raise ParseError(f"{path}: no instances")
    return cells, drivers, sinks


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def attribute(unnamed, netlist):
    """Unit of each cell that synthesis left without a hierarchical name: the unit its fanout reaches first,
    or failing that the unit its fanin comes from."""
    cells, drivers, sinks = netlist
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for net, names in drivers.items():
        for name in names:
            outputs[name].add(net)
    for net, names in sinks.items():
        for name in names:
            inputs[name].add(net)
    found = {}
    for start in sorted(unnamed):
        unit = None
        for forward in (True, False):
            seen = {start}
            level = {start}
            while level and unit is None:
                votes = Counter()
                following = set()
                for name in sorted(level):
                    for net in sorted((outputs if forward else inputs)[name]):
                        if unit_of(net):
                            votes[unit_of(net)] += 1
                        for other in sorted((sinks if forward else drivers)[net]):
                            if other in seen:
                                continue
                            seen.add(other)
                            if unit_of(other):
                                votes[unit_of(other)] += 1
                            elif UNNAMED.search(other):
                                following.add(other)
                if votes:
                    # Ties go to the first unit by name, so that the table does not change between runs.
                    unit = min(votes, key=lambda name: (-votes[name], name))
                level = following
            if unit:
                break
        found[start] = unit or UNPLACED
    return found


# Breakdown
def classify(instances, groups, levels):
    for name, row in instances.items():
        if row["cell"].startswith("RM_"):
            row["class"] = "macro"
        elif row["cell"] in levels:
            row["class"] = "partition"
        elif "clock" in groups.get(name, ()):
            row["class"] = "clock"
        elif "sequential" in groups.get(name, ()):
            row["class"] = "sequential"
        else:
            row["class"] = "combinational"


def assign_units(instances, netlist):
    unnamed = [name for name in instances if "." not in name and UNNAMED.search(name)]
    attributed = attribute(unnamed, netlist) if unnamed else {}
    for name, row in instances.items():
        if "." in name:
            row["unit"] = unit_of(name)
            continue
        if name in attributed:
            row["unit"] = attributed[name]
            row["attributed"] = attributed[name] != UNPLACED
            continue
        if row["class"] == "partition":
            row["unit"] = name
            continue
        for label, pattern in FLAT_GROUPS:
            if pattern.match(name):
                row["unit"] = label
                break
        else:
            raise ParseError(f"instance {name} belongs to no unit or cell group")
        if row["class"] == "clock" and row["unit"] != "clock tree cells":
            raise ParseError(f"instance {name} is in the clock network but named as {row['unit']}")


def check_classes(figures, instances, partition_power, partitions):
    sums = defaultdict(float)
    for row in instances.values():
        for part in ("internal", "switching", "leakage", "total"):
            sums[part] += row[part]
        sums[row["class"]] += row["total"]
    expected = {
        "clock": figures["clock_power_mw"],
        "sequential": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "macro": figures["macro_power_mw"] - partitions * partition_power,
        "internal": figures["internal_power_mw"],
        "switching": figures["switching_power_mw"],
        "leakage": figures["leakage_power_mw"],
        "total": figures["power_mw"] - partitions * partition_power,
    }
    for name, value in expected.items():
        if abs(sums[name] - value) > TOLERANCE_MW:
            raise ParseError(f"{name} power of the instances is {sums[name]:.4f} mW against {value:.4f} mW reported")


# Tables
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}"


def macro_kind(cell):
    match = re.match(r"RM_IHPSG13_(\w+?)_c\d", cell)
    return match.group(1) if match else cell


def port_accesses(activity, path, port, line_cycles):
    """Accesses per line of one macro port: (reads, writes, idle cycles), from the duty of its pins."""
    def duty(pin):
        key = f"{path}.{port}_{pin}"
        if key not in activity:
            raise ParseError(f"no activity for {key}")
        return activity[key][1]
    men, wen, ren = duty("MEN"), duty("WEN"), duty("REN")
    if wen == 0 and ren == 1:
        reads, writes, idle_state = men, 0.0, (0, 0, 1)
    elif wen == 1 and ren == 0:
        reads, writes, idle_state = 0.0, men, (0, 1, 0)
    elif abs(wen + ren - 1) < 1e-4 and wen <= men + 1e-6:
        # One port with REN = !WEN: every write cycle is an enabled cycle.
        reads, writes, idle_state = men - wen, wen, (0, 0, 1)
    elif abs(wen + ren - men) < 1e-4:
        # One port with MEN = REN | WEN, never both: an idle cycle holds all three low.
        reads, writes, idle_state = ren, wen, (0, 0, 0)
    else:
        raise ParseError(f"{path}.{port}: cannot split reads and writes (MEN {men}, WEN {wen}, REN {ren})")
    return reads * line_cycles, writes * line_cycles, (1 - men) * line_cycles, idle_state


def macro_ports(activity, name, cell, library, line_cycles):
    """Each port's reads, writes and idle cycles per line, with the energies of its read, its write and its idle
    state."""
    ports = {}
    for port in ("A", "B"):
        if f"{name}.{port}_MEN" not in activity:
            continue
        reads, writes, idle, idle_state = port_accesses(activity, name, port, line_cycles)
        energies = clock_energies(library, cell, port)
        ports[port] = (reads, writes, idle, energies[(1, 0, 1)], energies[(1, 1, 0)], energies[idle_state],
                       energies, idle_state)
    if not ports:
        raise ParseError(f"no activity for the ports of {name}")
    return ports


def access_power(ports, frequency, line_cycles):
    """Power (mW) of a macro's accesses and of its idle cycles at the Liberty's energies."""
    access_mw = sum((reads * read + writes * write) for reads, writes, _, read, write, *_ in ports.values()) \
        * 1e-12 * frequency / line_cycles * 1e3
    idle_mw = sum(idle * energy for _, _, idle, _, _, energy, *_ in ports.values()) * 1e-12 * frequency / line_cycles \
        * 1e3
    return access_mw, idle_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the level")
    parser.add_argument("--run", required=True, help="run name for the captions")
    parser.add_argument("--partition", type=Path, help="the partition's sign-off folder (top level only)")
    parser.add_argument("--partition-run", help="the partition's run name")
    parser.add_argument("--sram-lib", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--clock-mhz", type=float, help="default: the run's clk")
    parser.add_argument("--line-cycles", type=int, help="default: the run's measured line period")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.signoff)
        instances = read_instances(arguments.signoff)
        groups, clocks = read_groups(arguments.signoff)
        arguments.clock_mhz = arguments.clock_mhz or clock_mhz(clocks, arguments.signoff)
        arguments.line_cycles = arguments.line_cycles or read_line_cycles(arguments.signoff)
        activity = read_activity(arguments.signoff)
        netlist = read_netlist(arguments.signoff / "layout" / "final.v")
        levels = set()
        partition_power = 0.0
        partitions = [name for name, row in instances.items() if row["cell"] == "ddp_tap"]
        if partitions:
            if not arguments.partition or not arguments.partition_run:
                raise ParseError("the level holds partitions: give --partition and --partition-run")
            partition_power = read_figures(arguments.partition)["power_mw"]
            levels.add("ddp_tap")
            for name in partitions:
                if instances[name]["total"] != 0.0:
                    raise ParseError(f"{name} has power of its own in the top's run")
        classify(instances, groups, levels)
        check_classes(figures, instances, partition_power, len(partitions))
        assign_units(instances, netlist)
        output = render(arguments, figures, instances, activity, partitions, partition_power)
    except (ParseError, OSError, json.JSONDecodeError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(output)
    return 0


def render(arguments, figures, instances, activity, partitions, partition_power):
    run = arguments.run
    total = figures["power_mw"]
    parts = []

    # Classes
    classes = (("macro", "macros"), ("clock", "clock tree and clock gates"), ("sequential", "registers"),
               ("combinational", "combinational logic"))
    rows = []
    for key, label in classes:
        members = [row for row in instances.values() if row["class"] == key]
        sums = [sum(row[part] for row in members) for part in ("internal", "switching", "leakage", "total")]
        rows.append([label] + [mw(value) for value in sums] + [share(sums[3], total)])
    if partitions:
        rows.append([f"partitions ({len(partitions)} x {arguments.partition_run})", "", "", "",
                     mw(len(partitions) * partition_power), share(len(partitions) * partition_power, total)])
    rows.append(["total", mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                 mw(figures["leakage_power_mw"]), mw(total), "100.0"])
    parts.append(table(f"Power of run {run} by class (mW, typical corner, workload)",
                       ["class", "internal", "switching", "leakage", "total", "share (%)"], rows))

    # Units
    units = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    attributed = Counter()
    for row in instances.values():
        if row["class"] == "partition":
            continue
        units[row["unit"]][row["class"]] += row["total"]
        units[row["unit"]]["total"] += row["total"]
        counts[row["unit"]] += 1
        if row.get("attributed"):
            attributed[row["unit"]] += 1
    flat_labels = [label for label, _ in FLAT_GROUPS] + [UNPLACED]
    order = sorted((unit for unit in units if unit not in flat_labels), key=lambda unit: -units[unit]["total"])
    order += [label for label in flat_labels if label in units]
    rows = []
    for unit in order:
        name = f"``{unit}``" if unit.startswith("u_") else unit
        rows.append([name, str(counts[unit]), str(attributed[unit])]
                    + [mw(units[unit][key]) for key, _ in classes]
                    + [mw(units[unit]["total"]), share(units[unit]["total"], total)])
    if partitions:
        rows.append([f"partitions ({len(partitions)} x {arguments.partition_run})", "", "", "", "", "", "",
                     mw(len(partitions) * partition_power), share(len(partitions) * partition_power, total)])
    rows.append(["total", str(sum(counts.values())), str(sum(attributed.values())), "", "", "", "", mw(total), "100.0"])
    parts.append(table(f"Power of run {run} by unit (mW)",
                       ["unit", "cells", "of them attributed", "macros", "clock", "registers", "combinational",
                        "total", "share (%)"], rows))

    # Macros
    frequency = arguments.clock_mhz * 1e6
    cycles = arguments.line_cycles
    energy_rows = {}
    idle_low = False
    macro_rows = []
    balance_rows = []
    macros = sorted((name for name, row in instances.items() if row["class"] == "macro"))
    for name in macros:
        row = instances[name]
        cell = row["cell"]
        library = arguments.sram_lib / f"{cell}_{arguments.corner}.lib"
        ports = macro_ports(activity, name, cell, library, cycles)
        for port, (*_, energies, idle_state) in ports.items():
            energy_rows.setdefault((macro_kind(cell), port), (library.name, energies[(1, 0, 1)], energies[(1, 1, 0)],
                                                               energies[(0, 0, 1)], energies[(0, 1, 0)],
                                                               energies[(0, 0, 0)]))
            idle_low = idle_low or idle_state == (0, 0, 0)
        wrapper = name.rsplit(".u_macro", 1)[0]
        accesses = [f"{ports[p][0]:.1f} / {ports[p][1]:.1f}" if p in ports else "" for p in ("A", "B")]
        macro_rows.append([f"``{wrapper}``", macro_kind(cell)] + accesses
                          + [mw(row["internal"]), mw(row["switching"]), mw(row["leakage"]), mw(row["total"])])
        access_mw, idle_mw = access_power(ports, frequency, cycles)
        reads = sum(port[0] for port in ports.values())
        writes = sum(port[1] for port in ports.values())
        balance_rows.append([f"``{wrapper}``", f"{reads:.1f}", f"{writes:.1f}", mw(access_mw), mw(idle_mw),
                             mw(row["total"]), mw(row["total"] - access_mw - idle_mw),
                             share(access_mw + idle_mw, row["total"])])
    macro_total = sum(instances[name]["total"] for name in macros)
    macro_rows.append(["total", "", "", "", mw(sum(instances[n]["internal"] for n in macros)),
                       mw(sum(instances[n]["switching"] for n in macros)),
                       mw(sum(instances[n]["leakage"] for n in macros)), mw(macro_total)])
    parts.append(table(f"Macros of run {run}: accesses per {cycles}-cycle line (reads / writes, mean over the "
                       f"workload run) and power (mW)",
                       ["macro", "kind", "port A", "port B", "internal", "switching", "leakage", "total"], macro_rows))

    header = ["kind", "port", "read", "write", "idle, REN high", "idle, WEN high"]
    header += ["idle, enables low"] if idle_low else []
    rows = []
    for (kind, port), (library, read, write, idle_read, idle_write, idle_none) in sorted(energy_rows.items()):
        idle = [f"{idle_none:.2f}"] if idle_low else []
        rows.append([kind, f"``{port}``", f"{read:.2f}", f"{write:.2f}", f"{idle_read:.2f}", f"{idle_write:.2f}"]
                    + idle + [library])
    parts.append(table("Energy of one clock cycle at a macro port (pJ, typical Liberty)", header + ["Liberty"], rows))

    access_total = sum(float(row[3]) for row in balance_rows)
    idle_total = sum(float(row[4]) for row in balance_rows)
    balance_rows.append(["total", "", "", mw(access_total), mw(idle_total), mw(macro_total),
                         mw(macro_total - access_total - idle_total), share(access_total + idle_total, macro_total)])
    parts.append(table(f"Macro power of run {run} against accesses x energy x {arguments.clock_mhz:g} MHz / {cycles} (mW)",
                       ["macro", "reads per line", "writes per line", "accesses", "idle cycles", "measured",
                        "rest (pins, output nets, leakage)", "explained (%)"], balance_rows))
    return "\n".join(parts)


if __name__ == "__main__":
    sys.exit(main())

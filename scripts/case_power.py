#!/usr/bin/env python3
"""Count writes, their suppression and the partition's power on held cases, from flow/case_power.mk's runs."""

import argparse
import re
import sys
from pathlib import Path

COUNT_MACROS_PER_SUBLANE = 3
LINE_CYCLES = 320
LEAST_ANNOTATED = 0.99


class ParseError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise ParseError(f"{path}: no such file")
    return path.read_text().splitlines()


def read_counts(path):
    counts = {"macros": {}, "sublanes": {}}
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split()
        try:
            if len(fields) == 2 and fields[0] == "tap":
                counts["tap"] = fields[1]
            elif len(fields) == 2 and fields[0] in ("cycles", "lines", "unknown_enables"):
                counts[fields[0]] = int(fields[1])
            elif len(fields) == 9 and fields[0] == "macro" and fields[3:9:2] == ["reads", "writes", "changing_writes"]:
                counts["macros"][fields[1]] = {"width": int(fields[2]), "reads": int(fields[4]),
                                               "writes": int(fields[6]), "changing": int(fields[8])}
            elif len(fields) == 6 and fields[0] == "sublane" and fields[2:6:2] == ["slots", "bin_change_slots"]:
                counts["sublanes"][fields[1]] = {"slots": int(fields[3]), "changes": int(fields[5])}
            else:
                raise ValueError
        except ValueError:
            raise ParseError(f"{path}:{number}: cannot parse '{line}'")
    for key in ("tap", "cycles", "lines", "unknown_enables"):
        if key not in counts:
            raise ParseError(f"{path}: no {key}")
    if len(count_macros(counts)) != 2 * COUNT_MACROS_PER_SUBLANE:
        raise ParseError(f"{path}: not every count macro is listed")
    return counts


def count_macros(counts):
    return {name: macro for name, macro in counts["macros"].items() if ".u_count_" in name}


def write_figures(counts):
    """Slots of each macro, writes issued, and writes that change the stored word."""
    if not counts["sublanes"]:
        raise ParseError("the counts hold no write-back slots (a netlist run)")
    slots = 0
    issued = 0
    changing = 0
    for sublane, figures in counts["sublanes"].items():
        macros = {name: macro for name, macro in count_macros(counts).items() if name.startswith(sublane + ".")}
        if len(macros) != COUNT_MACROS_PER_SUBLANE:
            raise ParseError(f"sub-lane {sublane} has {len(macros)} count macros")
        for name, macro in macros.items():
            if macro["writes"] > figures["slots"]:
                raise ParseError(f"{name} is written {macro['writes']} times in {figures['slots']} slots")
        slots += COUNT_MACROS_PER_SUBLANE * figures["slots"]
        issued += sum(macro["writes"] for macro in macros.values())
        changing += sum(macro["changing"] for macro in macros.values())
    return slots, issued, changing


POWER_GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s")
POWER_INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+\.u_macro)$")
ANNOTATION = re.compile(r"^(vcd|unannotated)\s+(\d+)$")


def read_power(path):
    groups = {}
    macros = {}
    annotation = {}
    for line in read_lines(path):
        match = POWER_GROUP.match(line)
        if match:
            groups[match.group(1)] = float(match.group(5)) * 1e3
            continue
        match = POWER_INSTANCE.match(line)
        if match:
            macros[match.group(5).rsplit(".u_macro", 1)[0]] = float(match.group(4)) * 1e3
            continue
        match = ANNOTATION.match(line)
        if match:
            annotation[match.group(1)] = int(match.group(2))
    for name in ("Total", "Macro"):
        if name not in groups:
            raise ParseError(f"{path}: no {name} power")
    if set(annotation) != {"vcd", "unannotated"}:
        raise ParseError(f"{path}: no activity annotation report")
    pins = annotation["vcd"] + annotation["unannotated"]
    if pins == 0 or annotation["vcd"] / pins < LEAST_ANNOTATED:
        raise ParseError(f"{path}: only {annotation['vcd']} of {pins} pins have the case's activity")
    if not macros:
        raise ParseError(f"{path}: no macro power")
    if abs(sum(macros.values()) - groups["Macro"]) > 1e-3:
        raise ParseError(f"{path}: the macros do not add up to the macro group")
    return groups, macros, annotation


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def case_report(folder):
    rtl = read_counts(folder / "rtl.counts")
    gate = read_counts(folder / "gate.counts")
    groups, macro_power, annotation = read_power(folder / "power.log")
    for name, macro in rtl["macros"].items():
        other = gate["macros"].get(name)
        if other is None or (other["reads"], other["writes"]) != (macro["reads"], macro["writes"]):
            raise ParseError(f"{name}: the netlist run's accesses differ from the RTL run's")
    if (gate["cycles"], gate["lines"]) != (rtl["cycles"], rtl["lines"]):
        raise ParseError("the netlist run's length differs from the RTL run's")
    slots, issued, changing = write_figures(rtl)
    bin_slots = sum(figures["slots"] for figures in rtl["sublanes"].values())
    bin_changes = sum(figures["changes"] for figures in rtl["sublanes"].values())
    cycles = rtl["cycles"]

    lines = [f"case {folder.name}, {folder.parent.name}: {cycles} cycles, {rtl['lines']} lines at {rtl['tap']}",
             f"write-back slots {bin_slots}, with a bin change or a line before the window is full {bin_changes} "
             f"({percent(bin_changes, bin_slots):.1f}%)",
             f"count writes {issued} of {slots} macro slots, suppressed {slots - issued} "
             f"({percent(slots - issued, slots):.1f}%)",
             f"writes that change the stored word {changing} ({percent(changing, slots):.1f}% of the slots)",
             "",
             f"{'macro':24} {'reads':>8} {'writes':>8} {'changing':>9} {'writes/320 cycles':>17} {'power mW':>9}"]
    for name, macro in sorted(rtl["macros"].items()):
        changing_text = str(macro["changing"]) if macro["changing"] >= 0 else ""
        power = macro_power.get(name)
        if power is None:
            raise ParseError(f"{name}: no power in the report")
        lines.append(f"{name:24} {macro['reads']:8} {macro['writes']:8} {changing_text:>9} "
                     f"{macro['writes'] * LINE_CYCLES / cycles:17.1f} {power:9.3f}")
    lines += ["",
              f"power {groups['Total']:.3f} mW, macros {groups['Macro']:.3f} mW "
              f"(count {sum(p for n, p in macro_power.items() if '.u_count_' in n):.3f} mW), "
              f"{annotation['vcd']} of {annotation['vcd'] + annotation['unannotated']} pins annotated"]
    return "\n".join(lines) + "\n"


def table_report(folders, title, failed):
    rows = []
    for folder in folders:
        status = "bench failed" if folder.name in failed else "pass"
        counts_path = folder / "rtl.counts"
        if not counts_path.is_file():
            rows.append([folder.name, status if status != "pass" else "no counts"] + [""] * 7)
            continue
        counts = read_counts(counts_path)
        slots, issued, changing = write_figures(counts)
        bin_slots = sum(figures["slots"] for figures in counts["sublanes"].values())
        bin_changes = sum(figures["changes"] for figures in counts["sublanes"].values())
        rows.append([folder.name, status, str(counts["lines"]), str(bin_slots), str(bin_changes),
                     f"{percent(bin_changes, bin_slots):.1f}", f"{issued} / {slots}",
                     f"{percent(slots - issued, slots):.1f}", f"{percent(slots - changing, slots):.1f}"])
    header = ["case", "bench", "lines", "write-back slots", "with a bin change", "(%)", "count writes / slots",
              "suppressed (%)", "unchanged words (%)"]
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    case = commands.add_parser("case", help="one case's counts and power")
    case.add_argument("folder", type=Path)
    table = commands.add_parser("table", help="counts of several cases as a reStructuredText table")
    table.add_argument("folders", type=Path, nargs="+")
    table.add_argument("--title", default="Count writes on the held cases")
    table.add_argument("--failed", default="", help="cases whose bench run failed, separated by commas")
    arguments = parser.parse_args()
    try:
        if arguments.command == "case":
            output = case_report(arguments.folder)
        else:
            output = table_report(arguments.folders, arguments.title, set(filter(None, arguments.failed.split(","))))
    except ParseError as error:
        print(f"case_power: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power of two releases' sign-off runs side by side, by class and by macro kind, per line of their workloads."""

import argparse
import json
import os
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_table  # noqa: E402

ParseError = power_table.ParseError
CLASSES = (("macro", "macros"), ("clock", "clock tree and clock gates"), ("sequential", "registers"),
           ("combinational", "combinational logic"))
PARTITION_CELL = "ddp_tap"


def count_lines(stimulus):
    """Lines of a case: words with pix_valid and pix_sol."""
    lines = 0
    for number, text in enumerate(power_table.read_text(stimulus).split(), start=1):
        try:
            word = int(text, 16)
        except ValueError:
            raise ParseError(f"{stimulus}:{number}: cannot parse '{text}'")
        if word >> 67 & 1 and word >> 68 & 1:
            lines += 1
    if not lines:
        raise ParseError(f"{stimulus}: no line starts")
    return lines


def read_level(folder, lines, partition, arguments):
    """Class sums, macro accesses and the workload of one sign-off run."""
    figures = power_table.read_figures(folder)
    report = json.loads(power_table.read_text(folder / "report.json")).get("figures", {})
    if "workload_ns" not in report:
        raise ParseError(f"{folder / 'report.json'}: no figure workload_ns")
    instances = power_table.read_instances(folder)
    groups, clocks = power_table.read_groups(folder)
    activity = power_table.read_activity(folder)
    clock_mhz = power_table.clock_mhz(clocks, folder)
    partitions = [name for name, row in instances.items() if row["cell"] == PARTITION_CELL]
    if partitions and partition is None:
        raise ParseError(f"{folder}: the level holds partitions, but no partition run is given")
    partition_power = partition["power"] if partitions else 0.0
    power_table.classify(instances, groups, {PARTITION_CELL} if partitions else set())
    power_table.check_classes(figures, instances, partition_power, len(partitions))

    workload_ns = float(report["workload_ns"])
    cycles_per_line = workload_ns * clock_mhz * 1e-3 / lines
    level = {
        "folder": folder, "clock_mhz": clock_mhz, "line_cycles": power_table.read_line_cycles(folder),
        "lines": lines, "workload_ns": workload_ns, "power": figures["power_mw"],
        "partitions": len(partitions), "partition": partition,
        "classes": defaultdict(float), "macros": defaultdict(lambda: defaultdict(float)),
    }
    for row in instances.values():
        if row["class"] != "partition":
            level["classes"][row["class"]] += row["total"]

    frequency = clock_mhz * 1e6
    for name, row in sorted(instances.items()):
        if row["class"] != "macro":
            continue
        cell = row["cell"]
        library = arguments.sram_lib / f"{cell}_{arguments.corner}.lib"
        ports = power_table.macro_ports(activity, name, cell, library, cycles_per_line)
        access_mw, idle_mw = power_table.access_power(ports, frequency, cycles_per_line)
        kind = power_table.macro_kind(cell)
        size = kind.split("_", 1)[-1]
        group = level["macros"][size]
        group["count"] += 1
        group.setdefault("kinds", set()).add(kind)
        group.setdefault("wrappers", set()).add(name.rsplit(".u_macro", 1)[0].rsplit(".", 1)[-1])
        group["reads"] += sum(port[0] for port in ports.values())
        group["writes"] += sum(port[1] for port in ports.values())
        group["access"] += access_mw
        group["idle"] += idle_mw
        group["measured"] += row["total"]
        group["leakage"] += row["leakage"]

    # Sign-off weighs each state of a macro clock pin by its enables' duties as if they were independent. A
    # single-port wrapper drives MEN = REN | WEN, so that counts about half of its accesses: the level is also
    # given with its macros at accesses x Liberty energy.
    macro_estimate = sum(group["access"] + group["idle"] for group in level["macros"].values())
    level["estimate"] = level["power"] - level["classes"]["macro"] + macro_estimate
    if partitions:
        level["estimate"] += len(partitions) * (partition["estimate"] - partition["power"])
    level["macro_estimate"] = macro_estimate
    return level


def energy(level, power_mw):
    """Energy per workload line (nJ) of a mean power over the run."""
    return power_mw * level["workload_ns"] / level["lines"] * 1e-3


def change(before, after):
    return f"{100 * (after - before) / before:+.1f}" if before else ""


def number(value, digits=3):
    return f"{value:.{digits}f}"


def class_table(title, base, level, labels, partition_runs):
    rows = []

    def add(label, base_mw, level_mw):
        base_nj = energy(base, base_mw)
        level_nj = energy(level, level_mw)
        rows.append([label, number(base_mw), number(level_mw), number(base_nj, 2), number(level_nj, 2),
                     change(base_nj, level_nj)])

    for key, label in CLASSES:
        add(label, base["classes"][key], level["classes"][key])
    if base["partitions"] or level["partitions"]:
        add(f"partitions ({base['partitions']} x {partition_runs[0]}, {level['partitions']} x {partition_runs[1]})",
            base["partitions"] * base["partition"]["power"], level["partitions"] * level["partition"]["power"])
    add("total, sign-off", base["power"], level["power"])
    add("macros of the level at accesses x Liberty energy", base["macro_estimate"], level["macro_estimate"])
    add("total with every macro at accesses x Liberty energy", base["estimate"], level["estimate"])
    header = ["class", f"{labels[0]} (mW)", f"{labels[1]} (mW)", f"{labels[0]} (nJ a line)",
              f"{labels[1]} (nJ a line)", "change a line (%)"]
    return power_table.table(title, header, rows)


def macro_tables(title, base, level, labels):
    sizes = sorted(set(base["macros"]) | set(level["macros"]))
    empty = defaultdict(float)
    access_rows = []
    energy_rows = []
    for size in sizes:
        before = base["macros"].get(size, empty)
        after = level["macros"].get(size, empty)
        wrappers = sorted(before.get("wrappers", set()) | after.get("wrappers", set()))
        label = f"{size} ({', '.join(f'``{name}``' for name in wrappers)})"
        side = []
        for group in (before, after):
            count = group["count"]
            if count:
                side.append([f"{int(count)} x {'/'.join(sorted(group['kinds']))}", f"{group['reads'] / count:.1f}",
                             f"{group['writes'] / count:.1f}", f"{group['leakage'] / count * 1e6:.0f}"])
            else:
                side.append(["", "", "", ""])
        access_rows.append([label] + side[0] + side[1])
        figures = []
        for group, run in ((before, base), (after, level)):
            figures.append([energy(run, group["access"]), energy(run, group["idle"]), energy(run, group["measured"])])
        energy_rows.append([label] + [number(value, 2) for value in figures[0] + figures[1]]
                           + [change(figures[0][0] + figures[0][1], figures[1][0] + figures[1][1])])
    access_header = ["memory"]
    for name in labels:
        access_header += [f"{name} macros", f"{name} reads", f"{name} writes", f"{name} leakage (nW each)"]
    energy_header = ["memory"]
    for name in labels:
        energy_header += [f"{name} accesses", f"{name} idle cycles", f"{name} sign-off"]
    energy_header.append("change, accesses and idle (%)")
    return [power_table.table(f"{title}: accesses per workload line and macro, and leakage", access_header,
                              access_rows),
            power_table.table(f"{title}: macro energy per workload line (nJ, all macros of the kind, typical "
                              f"Liberty)", energy_header, energy_rows)]


def workload_table(levels, labels, runs):
    rows = [["runs"] + [", ".join(names) for names in runs]]
    for label, key, text in (("clock (MHz)", "clock_mhz", "{:g}"), ("line (cycles)", "line_cycles", "{:d}"),
                             ("lines in the workload", "lines", "{:d}")):
        rows.append([label] + [text.format(side[0][key]) for side in levels])
    rows.append(["line rate (kHz)"] + [f"{side[0]['clock_mhz'] * 1e3 / side[0]['line_cycles']:.1f}" for side in levels])
    rows.append(["workload run (us)"] + [f"{side[0]['workload_ns'] * 1e-3:.1f}" for side in levels])
    for index, name in enumerate(("partition", "top")):
        if all(len(side) > index for side in levels):
            rows.append([f"{name} energy of the run (uJ)"]
                        + [f"{side[index]['power'] * side[index]['workload_ns'] * 1e-6:.3f}" for side in levels])
    return power_table.table("Workloads of the compared runs (typical corner)", ["figure"] + labels, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for side in ("base", "new"):
        parser.add_argument(f"--{side}-label", required=True, help="release name for the columns")
        parser.add_argument(f"--{side}-partition", type=Path, required=True, help="the partition's sign-off folder")
        parser.add_argument(f"--{side}-partition-run", required=True)
        parser.add_argument(f"--{side}-top", type=Path, help="the top's sign-off folder")
        parser.add_argument(f"--{side}-top-run")
        parser.add_argument(f"--{side}-stimulus", type=Path, required=True,
                            help="stim.hex of the workload case that the runs were given")
    parser.add_argument("--sram-lib", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    arguments = parser.parse_args()

    try:
        tops = [getattr(arguments, f"{side}_top") for side in ("base", "new")]
        top_runs = [getattr(arguments, f"{side}_top_run") for side in ("base", "new")]
        if any(tops) and not (all(tops) and all(top_runs)):
            raise ParseError("give both tops, each with its run name, or neither")
        levels = []
        runs = []
        labels = []
        for side in ("base", "new"):
            lines = count_lines(getattr(arguments, f"{side}_stimulus"))
            partition = read_level(getattr(arguments, f"{side}_partition"), lines, None, arguments)
            side_levels = [partition]
            side_runs = [getattr(arguments, f"{side}_partition_run")]
            if all(tops):
                side_levels.append(read_level(getattr(arguments, f"{side}_top"), lines, partition, arguments))
                side_runs.append(getattr(arguments, f"{side}_top_run"))
            levels.append(side_levels)
            runs.append(side_runs)
            labels.append(getattr(arguments, f"{side}_label"))
        for partition, *others in levels:
            for level in others:
                if (level["clock_mhz"], level["workload_ns"]) != (partition["clock_mhz"], partition["workload_ns"]):
                    raise ParseError(f"{level['folder']}: clock or workload differs from the partition's run")

        parts = [workload_table(levels, labels, runs)]
        parts.append(class_table(f"Partition power by class, {labels[1]} ({runs[1][0]}) beside {labels[0]} "
                                 f"({runs[0][0]})", levels[0][0], levels[1][0], labels, [runs[0][0], runs[1][0]]))
        parts.extend(macro_tables("Partition", levels[0][0], levels[1][0], labels))
        if all(tops):
            parts.append(class_table(f"Top power by class, {labels[1]} ({runs[1][1]}) beside {labels[0]} "
                                     f"({runs[0][1]})", levels[0][1], levels[1][1], labels,
                                     [runs[0][0], runs[1][0]]))
            parts.extend(macro_tables("Top's own", levels[0][1], levels[1][1], labels))
    except (ParseError, OSError, json.JSONDecodeError) as error:
        print(f"power_compare: {error}", file=sys.stderr)
        return 1
    sys.stdout.write("\n".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())

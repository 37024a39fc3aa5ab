#!/usr/bin/env python3
"""Judge flat timing, the partition's port budgets and its pin slews and loads in every copy, against signoff/pending."""

import argparse
import csv
import fnmatch
import os
import sys

LEVEL = "ostia_ddp"
SLEW_MARGIN = 0.010
NOT_CHECKED = {"constant": "held constant by case analysis", "clock": "clock pin, timed with the clock tree"}
SLACK_COLUMNS = ["setup_flat", "setup_top", "setup_partition", "hold_flat", "hold_top", "hold_partition"]


def read_pending(path):
    rows = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    rows.append(line.split()[0])
    return rows


def listed(pending, key):
    return any(fnmatch.fnmatchcase(key, row) for row in pending)


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition("\t")
            summary[key] = value
    return summary


def number(text):
    return None if text == "-" else float(text)


def lowest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:.3f}"


def read_groups(path):
    """Worst slacks of each instance's port group, with its budget."""
    groups = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["budgeted"] != "yes":
                continue
            key = (row["instance"], row["group"])
            group = groups.setdefault(key, {"clock": set(), "budget_max": set(), "budget_min": set(),
                                            "origin": set(), "load": [], "own_load": set(),
                                            **{column: [] for column in SLACK_COLUMNS}})
            group["load"].append(number(row["load_pf"]))
            group["own_load"].add(row["own_load_pf"])
            group["clock"].add(row["clock"])
            group["origin"].update(row["origin"].split(","))
            group["budget_max"].add(row["budget_max"])
            group["budget_min"].add(row["budget_min"])
            for column in SLACK_COLUMNS:
                group[column].append(number(row[column]))
    for group in groups.values():
        for column in SLACK_COLUMNS:
            group[column] = lowest(group[column])
        loads = [load for load in group["load"] if load is not None]
        group["load"] = max(loads) if loads else None
    return groups


def judge_group(group):
    """The budget holds where both sides of every budgeted check keep a slack of zero or more.

    A pin that the top drives straight from a port without a clock has no edge to count its budget from. Its
    paths are timed only by the exceptions of the top's SDC, and their slack counts in the whole design's.
    """
    if "unclocked" in group["origin"]:
        return None, ["driven from a port without a clock"]
    reasons = []
    for side, budget in (("setup", "budget_max"), ("hold", "budget_min")):
        if group[budget] == {"-"}:
            continue
        parts = (group[f"{side}_top"], group[f"{side}_partition"])
        if None in parts:
            reasons.append(f"{side} has no timed path")
        elif parts[0] < 0:
            reasons.append(f"{side} top side {parts[0]:.3f}")
        elif parts[1] < 0:
            reasons.append(f"{side} partition side {parts[1]:.3f}")
    return not reasons, reasons


def judge_pin(row):
    """An input passes where its flat slew is within the margin of the partition's own, an output where its flat
    load is within the partition's own load at that port. The result is None for a pin that is not checked, else the margin left."""
    if row["role"] in NOT_CHECKED:
        return None, NOT_CHECKED[row["role"]]
    if row["direction"] == "input":
        if row["slew_ns"] == "-" or row["own_slew_ns"] == "-":
            return -1.0, f"no slew at {row['pin']}"
        flat = float(row["slew_ns"])
        own = float(row["own_slew_ns"])
        return own + SLEW_MARGIN - flat, f"slew {flat:.3f} ns at {row['pin']} against {own:.3f} + {SLEW_MARGIN:.3f} ns"
    if row["load_pf"] == "-" or row["own_load_pf"] == "-":
        return -1.0, f"no flat load or no own load of the partition at {row['pin']}"
    flat = float(row["load_pf"])
    limit = float(row["own_load_pf"])
    return limit - flat, f"load {flat:.4f} pF at {row['pin']} against {limit:.4f} pF"


def read_pins(path):
    """Pin check of each instance's port group, with its worst pin and figures."""
    groups = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            group = groups.setdefault((row["instance"], row["group"]), {
                "direction": set(), "pins": 0, "checked": 0, "passing": 0, "margin": None, "reason": "",
                "not_checked": set(), "slew": None, "own_slew": None, "load": None, "own_load": set()})
            group["pins"] += 1
            group["direction"].add(row["direction"])
            if row["slew_ns"] != "-":
                group["slew"] = max(group["slew"] or 0.0, float(row["slew_ns"]))
            if row["own_slew_ns"] != "-":
                group["own_slew"] = max(group["own_slew"] or 0.0, float(row["own_slew_ns"]))
            if row["direction"] == "output":
                if row["load_pf"] != "-":
                    group["load"] = max(group["load"] or 0.0, float(row["load_pf"]))
                group["own_load"].add(row["own_load_pf"])
            margin, reason = judge_pin(row)
            if margin is None:
                group["not_checked"].add(reason)
                continue
            group["checked"] += 1
            group["passing"] += margin >= 0
            if group["margin"] is None or margin < group["margin"]:
                group["margin"] = margin
                group["reason"] = reason
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the sessions")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER of each session")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--pins-csv", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = []
    misses = []
    lines = []

    def judge(item, ok):
        key = f"flat.{LEVEL}.{item}"
        state = "pass" if ok else ("pending" if listed(pending, key) else "FAIL")
        if not ok:
            misses.append(key)
        if state == "FAIL":
            failures.append(key)
        return state, key

    # Whole design
    rows = []
    pin_rows = []
    for session in args.sessions:
        mode, corner = session.split("_", 1)
        folder = os.path.join(args.dir, session)
        summary_path = os.path.join(folder, "summary.tsv")
        ports_path = os.path.join(folder, "ports.tsv")
        for path in (summary_path, ports_path):
            if not os.path.exists(path):
                sys.exit(f"flat_budgets: {path} is missing")
        summary = read_summary(summary_path)
        if "total_s" not in summary:
            sys.exit(f"flat_budgets: the session {session} did not finish")
        if not lines:
            lines.append(f"sources: {summary['sources']}")
        for side in ("setup", "hold"):
            wns = float(summary[f"{side}_wns"])
            tns = float(summary[f"{side}_tns"])
            state, key = judge(f"{side}.{mode}.{corner}", wns >= 0 and tns >= 0)
            lines.append(f"{state:8s}{key}  WNS {wns:.3f} ns, TNS {tns:.3f} ns")

        # Port budgets
        for (instance, group_name), group in sorted(read_groups(ports_path).items()):
            holds, reasons = judge_group(group)
            if holds is None:
                for column in SLACK_COLUMNS:
                    if not column.endswith("_flat"):
                        group[column] = None
            if holds is None:
                state = "n/a"
            else:
                state = judge(f"budget.{instance}.{group_name}.{mode}.{corner}", holds)[0]
            rows.append({
                "instance": instance,
                "port_group": group_name,
                "mode": mode,
                "corner": corner,
                "clock": " ".join(sorted(group["clock"])),
                "paths_from": " ".join(sorted(group["origin"])),
                "budget_max_ns": " ".join(sorted(group["budget_max"])),
                "budget_min_ns": " ".join(sorted(group["budget_min"])),
                "flat_setup_slack_ns": text(group["setup_flat"]),
                "flat_hold_slack_ns": text(group["hold_flat"]),
                "top_setup_slack_ns": text(group["setup_top"]),
                "partition_setup_slack_ns": text(group["setup_partition"]),
                "top_hold_slack_ns": text(group["hold_top"]),
                "partition_hold_slack_ns": text(group["hold_partition"]),
                "max_load_pf": "-" if group["load"] is None else f"{group['load']:.4f}",
                "own_load_pf": max(group["own_load"] - {"-"}, key=float, default="-"),
                "holds": {True: "yes", False: "no", None: "n/a"}[holds],
                "state": state,
                "reason": "; ".join(reasons),
            })

        # Pin slews and loads
        for (instance, group_name), group in sorted(read_pins(ports_path).items()):
            if group["checked"]:
                holds = group["passing"] == group["checked"]
                state = judge(f"pins.{instance}.{group_name}.{mode}.{corner}", holds)[0]
                reason = group["reason"]
            else:
                holds = None
                state = "n/a"
                reason = "; ".join(sorted(group["not_checked"]))
            pin_rows.append({
                "instance": instance,
                "port_group": group_name,
                "mode": mode,
                "corner": corner,
                "direction": " ".join(sorted(group["direction"])),
                "pins": group["pins"],
                "checked": group["checked"],
                "passing": group["passing"],
                "max_flat_slew_ns": text(group["slew"]),
                "max_own_slew_ns": text(group["own_slew"]),
                "max_flat_load_pf": "-" if group["load"] is None else f"{group['load']:.4f}",
                "own_load_pf": max(group["own_load"] - {"-"}, key=float, default="-"),
                "worst_margin": "-" if group["margin"] is None else f"{group['margin']:.4f}",
                "holds": {True: "yes", False: "no", None: "n/a"}[holds],
                "state": state,
                "reason": reason,
            })

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # Budget summary by group, worst instance of each side
    lines.append("")
    lines.append(f"{'group':11s}{'mode':7s}{'corner':7s}{'holds':7s}{'flat setup':>11s}{'top':>8s}{'partition':>10s}"
                 f"{'flat hold':>11s}{'top':>8s}{'partition':>10s}")
    keys = sorted({(row["port_group"], row["mode"], row["corner"]) for row in rows})
    for group_name, mode, corner in keys:
        members = [row for row in rows if (row["port_group"], row["mode"], row["corner"]) == (group_name, mode, corner)]
        worst = {column: text(lowest(number(row[column]) for row in members))
                 for column in ("flat_setup_slack_ns", "top_setup_slack_ns", "partition_setup_slack_ns",
                                "flat_hold_slack_ns", "top_hold_slack_ns", "partition_hold_slack_ns")}
        held = sum(row["holds"] == "yes" for row in members)
        count = sum(row["holds"] != "n/a" for row in members)
        lines.append(f"{group_name:11s}{mode:7s}{corner:7s}{f'{held}/{count}' if count else 'n/a':7s}"
                     f"{worst['flat_setup_slack_ns']:>11s}{worst['top_setup_slack_ns']:>8s}"
                     f"{worst['partition_setup_slack_ns']:>10s}{worst['flat_hold_slack_ns']:>11s}"
                     f"{worst['top_hold_slack_ns']:>8s}{worst['partition_hold_slack_ns']:>10s}")
    missed = [row for row in rows if row["holds"] == "no"]
    judged = [row for row in rows if row["holds"] != "n/a"]
    lines.append("")
    lines.append(f"budgets: {len(judged) - len(missed)} of {len(judged)} hold, "
                 f"{len(rows) - len(judged)} not applicable")
    for row in rows:
        if row["holds"] == "n/a":
            lines.append(f"n/a     {row['instance']} {row['port_group']} {row['mode']} {row['corner']}  "
                         f"{row['reason']}, flat setup {row['flat_setup_slack_ns']} ns")
    for row in missed:
        lines.append(f"{row['state']:8s}flat.{LEVEL}.budget.{row['instance']}.{row['port_group']}.{row['mode']}."
                     f"{row['corner']}  {row['reason']}")

    # Pin summary by group, worst pin of each copy
    with open(args.pins_csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(pin_rows[0]))
        writer.writeheader()
        writer.writerows(pin_rows)
    lines.append("")
    lines.append("pins: an input holds where its flat slew is at most the partition's own slew at that port plus "
                 f"{SLEW_MARGIN:.3f} ns, an output where its flat load is at most the partition's own (its wire and pins, and the SDC's load outside)")
    instances = sorted({row["instance"] for row in pin_rows})
    lines.append(f"{'':32s}{'slew (ns)':^{7 + 8 * len(instances)}s}{'load (pF)':^{9 + 9 * len(instances)}s}".rstrip())
    lines.append(f"{'group':11s}{'mode':7s}{'corner':7s}{'holds':7s}{'own':>7s}" +
                 "".join(f"{instance:>8s}" for instance in instances) + f"{'own':>9s}" +
                 "".join(f"{instance:>9s}" for instance in instances))
    keys = sorted({(row["port_group"], row["mode"], row["corner"]) for row in pin_rows})
    for group_name, mode, corner in keys:
        members = {row["instance"]: row for row in pin_rows
                   if (row["port_group"], row["mode"], row["corner"]) == (group_name, mode, corner)}
        judged = [row for row in members.values() if row["holds"] != "n/a"]
        held = sum(row["holds"] == "yes" for row in judged)
        own = max((float(row["max_own_slew_ns"]) for row in members.values() if row["max_own_slew_ns"] != "-"),
                  default=None)
        own_load = max((float(row["own_load_pf"]) for row in members.values() if row["own_load_pf"] != "-"),
                       default=None)
        outputs = any("output" in row["direction"] for row in members.values())
        line = (f"{group_name:11s}{mode:7s}{corner:7s}{f'{held}/{len(judged)}' if judged else 'n/a':7s}"
                f"{text(own):>7s}")
        line += "".join(f"{members[instance]['max_flat_slew_ns'] if instance in members else 'none':>8s}"
                        for instance in instances)
        line += f"{f'{own_load:.4f}' if outputs and own_load is not None else '-':>9s}"
        line += "".join(f"{members[instance]['max_flat_load_pf'] if instance in members else 'none':>9s}"
                        for instance in instances)
        lines.append(line)
    pins_missed = [row for row in pin_rows if row["holds"] == "no"]
    pins_judged = [row for row in pin_rows if row["holds"] != "n/a"]
    lines.append("")
    lines.append(f"pins: {len(pins_judged) - len(pins_missed)} of {len(pins_judged)} hold, "
                 f"{len(pin_rows) - len(pins_judged)} not applicable")
    not_applicable = {}
    for row in pin_rows:
        if row["holds"] == "n/a":
            entry = not_applicable.setdefault((row["port_group"], row["mode"], row["reason"]), (set(), set()))
            entry[0].add(row["instance"])
            entry[1].add(row["corner"])
    for (group_name, mode, reason), (instances, corners) in sorted(not_applicable.items()):
        lines.append(f"n/a     pins {group_name} {mode}  {reason}, in {' '.join(sorted(instances))} at "
                     f"{' and '.join(sorted(corners))}")
    for row in pins_missed:
        lines.append(f"{row['state']:8s}flat.{LEVEL}.pins.{row['instance']}.{row['port_group']}.{row['mode']}."
                     f"{row['corner']}  {row['passing']} of {row['checked']} pins hold, worst {row['reason']}")

    # Rows of this script's keys under which nothing fails any more
    for row in pending:
        if row.startswith(f"flat.{LEVEL}.") and not any(fnmatch.fnmatchcase(key, row) for key in misses):
            lines.append(f"note    {row} in {args.pending} matches nothing that fails and can be removed")

    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"flat_budgets: {LEVEL} fails on {', '.join(failures)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

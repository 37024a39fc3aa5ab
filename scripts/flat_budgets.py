#!/usr/bin/env python3
"""Judge flat timing and the partition's port budgets in every copy, against signoff/pending."""

import argparse
import csv
import fnmatch
import os
import sys

LEVEL = "ostia_ddp"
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
            key = (row["instance"], row["group"])
            group = groups.setdefault(key, {"clock": set(), "budget_max": set(), "budget_min": set(),
                                            "origin": set(), "load": [], "budget_load": set(),
                                            **{column: [] for column in SLACK_COLUMNS}})
            group["load"].append(number(row["load_pf"]))
            group["budget_load"].add(row["budget_load_pf"])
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the sessions")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER of each session")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--csv", required=True)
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
                "budget_load_pf": " ".join(sorted(group["budget_load"])),
                "holds": {True: "yes", False: "no", None: "n/a"}[holds],
                "state": state,
                "reason": "; ".join(reasons),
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
    # Loads beyond the partition's SDC, which its own sign-off does not see
    overloaded = {}
    for row in rows:
        if row["max_load_pf"] != "-" and row["budget_load_pf"] != "-" and \
                float(row["max_load_pf"]) > float(row["budget_load_pf"]):
            overloaded.setdefault((row["port_group"], row["corner"], row["budget_load_pf"]), {})[row["instance"]] = \
                row["max_load_pf"]
    for (group_name, corner, budget_load), loads in sorted(overloaded.items()):
        lines.append(f"note    {group_name} outputs drive up to " +
                     ", ".join(f"{load} pF ({instance})" for instance, load in sorted(loads.items())) +
                     f" at {corner}, against {budget_load} pF in the partition's SDC")
    for row in missed:
        lines.append(f"{row['state']:8s}flat.{LEVEL}.budget.{row['instance']}.{row['port_group']}.{row['mode']}."
                     f"{row['corner']}  {row['reason']}")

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

#!/usr/bin/env python3
"""Pass or fail a level's layout run on the flow's own figures, against signoff/pending."""

import argparse
import fnmatch
import json
import os
import re
import sys

# Stages whose metrics count, latest first
STAGES = ["6_report", "5_2_route", "5_1_grt", "4_1_cts", "3_5_place_dp", "3_4_place_resized"]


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


def read_metrics(logs):
    metrics = {}
    found = []
    for stage in reversed(STAGES):
        path = os.path.join(logs, stage + ".json")
        if os.path.exists(path):
            with open(path) as handle:
                metrics.update(json.load(handle))
            found.append(stage)
    return metrics, found


def timing_figures(metrics):
    for prefix in ("finish", "globalroute", "cts", "detailedplace"):
        keys = [f"{prefix}__timing__setup__ws", f"{prefix}__timing__setup__tns", f"{prefix}__timing__hold__ws"]
        if all(key in metrics for key in keys):
            return prefix, [metrics[key] for key in keys]
    return None, None


def unrouted_nets(def_path):
    """Signal nets with two or more connections and no routed wiring."""
    missing = []
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if not text.startswith("-"):
                    continue
                name = text.split()[1]
                connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
                if connections >= 2 and "ROUTED" not in text:
                    missing.append(name)
    if not in_nets:
        sys.exit(f"flow_gate: {def_path} has no NETS section")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True, help="the flow's log folder of the level")
    parser.add_argument("--def", dest="def_path", help="routed DEF, checked for unrouted nets")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="route", choices=["place", "route"])
    args = parser.parse_args()

    pending = read_pending(args.pending)
    metrics, found = read_metrics(args.logs)
    if not found:
        sys.exit(f"flow_gate: no stage metrics in {args.logs}")
    failures = []

    def judge(item, ok, figure):
        key = f"flow.{args.level}.{item}"
        state = "pass" if ok else ("pending" if listed(pending, key) else "FAIL")
        print(f"{state:8s}{key}  {figure}")
        if state == "FAIL":
            failures.append(key)

    stage, figures = timing_figures(metrics)
    if stage is None:
        sys.exit(f"flow_gate: no timing figures in {', '.join(found)}")
    setup_ws, setup_tns, hold_ws = figures
    judge("setup", setup_ws >= 0 and setup_tns >= 0, f"WNS {setup_ws:.3f} ns, TNS {setup_tns:.3f} ns at {stage}")
    judge("hold", hold_ws >= 0, f"WNS {hold_ws:.3f} ns at {stage}")

    if args.stage == "route":
        if "detailedroute__route__drc_errors" not in metrics:
            sys.exit("flow_gate: the run has no detailed routing figures")
        errors = metrics["detailedroute__route__drc_errors"]
        judge("drc", errors == 0, f"{errors} router violations")
        antenna = metrics.get("detailedroute__antenna__violating__nets")
        if antenna is None:
            sys.exit("flow_gate: the run has no antenna figures")
        judge("antenna", antenna == 0, f"{antenna} nets")
        if not args.def_path:
            sys.exit("flow_gate: a routed run needs --def")
        missing = unrouted_nets(args.def_path)
        judge("unrouted", not missing, f"{len(missing)} nets {' '.join(missing[:5])}")

        # Supply connection, from the grid check of the flow's final report
        report_log = os.path.join(args.logs, "6_report.log")
        if not os.path.exists(report_log):
            sys.exit(f"flow_gate: no {report_log}")
        with open(report_log) as handle:
            connected = set(re.findall(r"PSM-0040\] All shapes on net (\S+) are connected", handle.read()))
        for net in ("VDD", "VSS"):
            judge(f"supply.{net}", net in connected, "connected" if net in connected else "no connection report")

    if failures:
        print(f"flow_gate: {args.level} fails on {', '.join(failures)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

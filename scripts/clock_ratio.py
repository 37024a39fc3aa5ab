#!/usr/bin/env python3
"""Copies of a sign-off configuration with one clock's period changed, and the summary of their runs."""

import argparse
import json
import os
import re
import sys
import tomllib


def write_copy(options):
    # Sign-off reads every path of both files from the project root, never from the file's own folder, so the
    # copies keep the paths as written and must be run from the root.
    with open(options.config, "rb") as handle:
        config = tomllib.load(handle)
    design_path = config.get("design")
    if not design_path:
        sys.exit(f"clock_ratio: {options.config} names no design description")

    # Design description
    with open(design_path) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks") or [] if clock["port"] == options.clock]
    if len(clocks) != 1:
        sys.exit(f"clock_ratio: {design_path} has {len(clocks)} clocks on port {options.clock}")
    clocks[0]["period_ns"] = options.period
    clocks[0]["target_ns"] = options.period

    os.makedirs(options.out, exist_ok=True)
    design_copy = os.path.join(options.out, os.path.basename(design_path))
    with open(design_copy, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # Configuration, with its design line pointed at the copy
    with open(options.config) as handle:
        text = handle.read()
    design_line = re.compile(r'^design[ \t]*=[ \t]*"[^"]*"[ \t]*$', re.MULTILINE)
    if len(design_line.findall(text)) != 1:
        sys.exit(f"clock_ratio: {options.config} has no single top-level design line")
    text = design_line.sub(f'design = "{design_copy}"', text)

    # The run keeps the configuration's own name, which would otherwise become the copy's file name.
    if "name" not in config:
        name = os.path.splitext(os.path.basename(options.config))[0]
        text = f'name = "{name}"\n' + text
    config_copy = os.path.join(options.out, os.path.basename(options.config))
    with open(config_copy, "w") as handle:
        handle.write(text)

    # The copy differs from the original in the design line and the name alone
    copied = tomllib.loads(text)
    copied.pop("name", None)
    original = dict(config)
    original.pop("name", None)
    copied["design"] = original["design"]
    if copied != original:
        sys.exit(f"clock_ratio: {config_copy} differs from {options.config} beyond its design line")
    print(config_copy)


def write_summary(options):
    lines = [f"{options.clock} {options.period:g} ns, sign-off exit {options.status}"]
    failed = False
    if not os.path.exists(options.report):
        lines.append(f"  no report: {options.report}")
        failed = True
    else:
        with open(options.report) as handle:
            report = json.load(handle)
        checks = report.get("checks", {})
        for check in options.checks.split(","):
            if check not in checks:
                lines.append(f"  {check}: not run")
                failed = True
                continue
            items = checks[check].get("items", [])
            passed = sum(1 for item in items if item["status"] == "pass")
            runs = [item for item in items if item["name"].startswith("run/")]
            runs_passed = sum(1 for item in runs if item["status"] == "pass")
            counts = f"{passed} of {len(items)} items passed"
            if runs:
                counts += f", {runs_passed} of {len(runs)} bench runs"
            lines.append(f"  {check}: {checks[check]['status']}, {counts}")
            for item in items:
                if item["status"] != "pass":
                    lines.append(f"    {item['status']} {item['name']}: {item['text']}")

            # A bench run that fails is the finding; any other failed item means that the probe did not run.
            if check != "bench" and checks[check]["status"] != "pass":
                failed = True
            if check == "bench" and any(not item["name"].startswith("run/") and item["status"] != "pass"
                                        for item in items):
                failed = True
    with open(options.summary, "a") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("copy", help="write the copies of the configuration and its design description")
    copy.add_argument("--config", required=True, help="sign-off configuration, relative to the project root")
    copy.add_argument("--clock", default="clk")
    copy.add_argument("--period", required=True, type=float, help="ns, for period_ns and target_ns")
    copy.add_argument("--out", required=True, help="folder for the copies, under the project root")

    summary = commands.add_parser("summary", help="append one run's results to the summary")
    summary.add_argument("--report", required=True, help="report.json of the run")
    summary.add_argument("--status", required=True, type=int, help="exit status of the run")
    summary.add_argument("--checks", default="design,bench")
    summary.add_argument("--clock", default="clk")
    summary.add_argument("--period", required=True, type=float)
    summary.add_argument("--summary", required=True)
    options = parser.parse_args()

    if options.command == "copy":
        write_copy(options)
        return 0
    return write_summary(options)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bench runs at several clk and ring_clk periods, each from a fixed ring phase, and the table of their results."""

import argparse
import concurrent.futures
import datetime
import decimal
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

# The description swept: release 2.0's unless --level names another (ostia_ddp_3_0)
SIM_LEVEL = "ostia_ddp_2_0"
DESIGN = f"designs/{SIM_LEVEL}.json"
GENERATOR = "tests/cases/generate.py"
CASE_FILES = ("stim.hex", "map.hex", "events.hex", "ring.hex")

# Plan
PERIODS = ("6.0", "6.25", "6.667", "7.143", "8.0", "8.4", "9.0", "10.0")
RINGS = ("40.0", "39.6", "40.4")
FINE_RING = "40.0"
FINE_FIRST = decimal.Decimal("7.920")
FINE_STEP = decimal.Decimal("0.004")
FINE_COUNT = 41
CI = ("clk6.667_ring40.0", "clk8.000_ring40.0", "clk10.000_ring40.0", "clk8.000_ring39.6", "clk6.000_ring40.4")

# Multiplier of the bench's phase formula
PHASE_MULTIPLIER = 2654435761


def half_period_ps(ns):
    half = (decimal.Decimal(ns) * 500).quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_UP)
    return int(half)


@dataclass
class Configuration:
    name: str
    period: str
    ring: str
    seed: int

    @property
    def period_ps(self):
        return 2 * half_period_ps(self.period)

    @property
    def ring_ps(self):
        return 2 * half_period_ps(self.ring)

    @property
    def phase_ps(self):
        return self.ring_ps * ((self.seed * PHASE_MULTIPLIER) % (1 << 32)) // (1 << 32)

    def ring_line(self):
        return (f"RING period_ns={self.period_ps / 1000:.3f} ring_ns={self.ring_ps / 1000:.3f} "
                f"phase_ns={self.phase_ps / 1000:.3f} seed={self.seed}")


# A configuration's seed comes from its name, so that it stays when the plan grows.
def seed_of(name):
    return zlib.crc32(name.encode()) % 1000000


def configuration(period, ring, prefix="", seed=None):
    name = f"{prefix}clk{decimal.Decimal(period):.3f}_ring{decimal.Decimal(ring):.1f}"
    if seed is not None:
        return Configuration(f"{name}_seed{seed}", period, ring, seed)
    return Configuration(name, period, ring, seed_of(name))


def plan():
    configurations = [configuration(period, ring) for period in PERIODS for ring in RINGS]
    for step in range(FINE_COUNT):
        configurations.append(configuration(str(FINE_FIRST + step * FINE_STEP), FINE_RING, prefix="fine_"))
    return configurations


# Set: full, ci, or a list of plan names and PERIOD/RING[/SEED] items
def select(set_text):
    configurations = plan()
    by_name = {item.name: item for item in configurations}
    if set_text == "full":
        return configurations
    if set_text == "ci":
        return [by_name[name] for name in CI]
    chosen = []
    for item in re.split(r"[\s,]+", set_text.strip()):
        if not item:
            continue
        if item in by_name:
            chosen.append(by_name[item])
            continue
        parts = item.split("/")
        if len(parts) not in (2, 3):
            sys.exit(f"clock_sweep: {item} is neither a configuration of the plan nor PERIOD/RING[/SEED]")
        try:
            for value in parts[:2]:
                if decimal.Decimal(value) <= 0:
                    raise decimal.InvalidOperation
            seed = int(parts[2]) if len(parts) == 3 else None
        except (decimal.InvalidOperation, ValueError):
            sys.exit(f"clock_sweep: {item} is not PERIOD/RING[/SEED] in ns")
        base = configuration(parts[0], parts[1])
        if seed is None:
            chosen.append(by_name.get(base.name, base))
        else:
            chosen.append(configuration(parts[0], parts[1], seed=seed))
    if not chosen:
        sys.exit("clock_sweep: the set names no configuration")
    names = [item.name for item in chosen]
    if len(set(names)) != len(names):
        sys.exit("clock_sweep: the set names a configuration twice")
    return chosen


# The cases that sign-off runs, in the order of the design description
def case_names():
    with open(DESIGN) as handle:
        design = json.load(handle)
    names = []
    for plusargs in design["bench"]["plusargs"]:
        for word in plusargs.split():
            if word.startswith("+test="):
                names.extend(name for name in word[len("+test="):].split(",") if name)
    if not names or len(set(names)) != len(names):
        sys.exit(f"clock_sweep: {DESIGN} names no cases, or one twice")
    return names


# Word cadence of the description's bench runs: 1 at full rate, 2 for the half-rate derivative
def word_cycles():
    with open(DESIGN) as handle:
        design = json.load(handle)
    values = {word.split("=", 1)[1] for plusargs in design["bench"]["plusargs"] for word in plusargs.split()
              if word.startswith("+word_cycles=")}
    if len(values) > 1:
        sys.exit(f"clock_sweep: {DESIGN} names more than one word cadence")
    return values.pop() if values else "1"


# Log of one simulation
SUMMARY = re.compile(r"^SUMMARY test=(\S+) .*\berrors=(\d+)\s*$")
RING = re.compile(r"^RING .*$")
ERROR = re.compile(r"^(ERROR|%Error|Error|FATAL|Fatal)")


@dataclass
class LogVerdict:
    ring: str = None
    failures: dict = field(default_factory=dict)
    run_problems: list = field(default_factory=list)
    bench_pass: bool = False


def parse_log(text, cases):
    verdict = LogVerdict()
    seen = {}
    errors = []
    lines = [line.rstrip("\n") for line in text.splitlines()]
    bench_lines = [line for line in lines if not line.startswith("- ")]
    for line in lines:
        if RING.match(line) and verdict.ring is None:
            verdict.ring = line.strip()
            continue
        if ERROR.match(line):
            errors.append(line.strip())
            continue
        match = SUMMARY.match(line)
        if not match:
            continue
        name, count = match.group(1), int(match.group(2))
        if name in seen:
            verdict.run_problems.append(f"a second SUMMARY of {name}")
        elif name not in cases:
            verdict.run_problems.append(f"a SUMMARY of {name}, which is not a case of the run")
        elif count != 0 or errors:
            verdict.failures[name] = errors[0] if errors else f"errors={count}"
        seen[name] = count
        errors = []
    for name in cases:
        if name not in seen:
            verdict.failures.setdefault(name, "no SUMMARY line")
    if errors:
        verdict.run_problems.append(f"after the last SUMMARY: {errors[0]}")
    verdict.bench_pass = bool(bench_lines) and bench_lines[-1].strip() == "BENCH PASS"
    return verdict


# Commands, each in a process group of its own so that a time-out ends all of it
def run_command(command, log_path, timeout, environment=None):
    with open(log_path, "w") as log:
        log.write("$ " + shlex.join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True,
                                   env=environment)
        try:
            return process.wait(timeout=timeout), False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, True


@dataclass
class Result:
    configuration: Configuration
    generator: str = ""
    generator_ok: bool = False
    failures: dict = field(default_factory=dict)
    problems: list = field(default_factory=list)

    def passed(self, cases):
        return len(cases) - len(self.failures)

    def ok(self):
        return self.generator_ok and not self.failures and not self.problems


def run_configuration(item, cases, options):
    result = Result(item)
    folder = Path(options.out) / item.name
    cases_folder = folder / "cases"
    shutil.rmtree(folder, ignore_errors=True)
    cases_folder.mkdir(parents=True)

    # Cases of this configuration
    # The model and generator run on one thread, as the simulation does.
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1", MKL_NUM_THREADS="1")
    command = [sys.executable, GENERATOR, "--period-ns", item.period, "--ring-ns", item.ring, "--ring-seed",
               str(item.seed), "--out", str(cases_folder)]
    if word_cycles() != "1":
        command += ["--word-cycles", word_cycles()]
    status, timed_out = run_command(command, folder / "generate.log", options.timeout, environment)
    output = (folder / "generate.log").read_text(errors="replace")
    unwritten = [name for name in cases if not all((cases_folder / name / file).is_file() for file in CASE_FILES)]

    # After a failed or stopped run a case counts as written only where the generator printed its summary line, which
    # it does once the case's files are complete.
    if status != 0:
        summaries = set(re.findall(r"^(\S+?): \d+ cycles", output, re.MULTILINE))
        unwritten += [name for name in cases if name not in unwritten and name not in summaries]
    refused = dict(re.findall(r"^REFUSED (\S+?): (.*)$", output, re.MULTILINE))
    ring_lines = [line.strip() for line in output.splitlines() if RING.match(line)]
    written = f"{len(cases) - len(unwritten)}/{len(cases)} written"
    if timed_out:
        result.generator = f"timed out after {options.timeout} s, {written}"
    elif status != 0:
        result.generator = f"exit {status}, {written}"
    elif ring_lines and ring_lines[0] != item.ring_line():
        result.generator = "RING line differs from the plan"
    else:
        result.generator = "pass"
        result.generator_ok = True
    if ring_lines and ring_lines[0] != item.ring_line():
        result.problems.append(f"generator printed '{ring_lines[0]}', the plan gives '{item.ring_line()}'")
    last_line = ([line.strip() for line in output.splitlines() if line.strip()] or [""])[-1]
    for name in cases:
        if name in refused:
            result.failures[name] = f"refused by the generator: {refused[name]}"
        elif name in unwritten:
            result.failures[name] = "not written by the generator"
            if status != 0:
                result.failures[name] += f", which ended with: {last_line}"
    if len(unwritten) == len(cases):
        return result

    # All cases in one simulation
    make = shlex.split(options.make)
    plusargs = f"+cases={cases_folder} +period_ns={item.period} +ring_ns={item.ring} +ring_seed={item.seed}"
    if word_cycles() != "1":
        plusargs += f" +word_cycles={word_cycles()}"
    sim_folder = folder / "sim"
    # The run is named "cases": a folder named after the list of cases would pass the file system's limit.
    command = make + ["--no-print-directory", "sim", f"SIM_LEVEL={SIM_LEVEL}", "TEST=cases",
                      f"SIM_PLUSARGS=+test={','.join(cases)} {plusargs}", f"SIM_DIR={sim_folder}", "TOOL_THREADS=1"]
    status, timed_out = run_command(command, folder / "sim.log", options.timeout)
    if timed_out:
        result.problems.append(f"simulation timed out after {options.timeout} s")

    # The sim target leaves one log in the folder named after the run.
    bench_logs = sorted((sim_folder / "cases").glob("*.log"))
    if len(bench_logs) != 1:
        result.problems.append(f"{len(bench_logs)} logs of the simulation, expected one")
        for name in cases:
            result.failures.setdefault(name, "no log of the simulation")
        return result
    verdict = parse_log(bench_logs[0].read_text(errors="replace"), cases)
    for name, reason in verdict.failures.items():
        result.failures.setdefault(name, reason)

    # A failing case ends the run with BENCH FAIL and a non-zero exit; without one, either is a fault of the run.
    result.problems.extend(verdict.run_problems)
    if not verdict.failures and not verdict.bench_pass:
        result.problems.append("the log does not end with BENCH PASS")
    if not verdict.failures and status not in (0, None):
        result.problems.append(f"simulation exit {status}")
    if verdict.ring != item.ring_line():
        result.problems.append(f"bench printed '{verdict.ring}', the plan gives '{item.ring_line()}'")
    return result


# Table
def write_table(path, results, cases, options, commit):
    passed_all = all(result.ok() for result in results)
    title = "Clock sweep"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Written by ``{options.command}`` at commit {commit} on "
                 f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC, set ``{options.set}``.")
    lines.append("")
    lines.append(f"{sum(result.ok() for result in results)} of {len(results)} configurations pass, "
                 f"{sum(result.passed(cases) for result in results)} of {len(results) * len(cases)} case runs. "
                 f"Result: {'PASS' if passed_all else 'FAIL'}.")
    lines.append("")
    header = ["configuration", "clk asked", "clk simulated", "ring asked", "ring simulated", "seed", "phase",
              "generator", "passed", "commit", "failing cases"]
    rows = []
    for result in results:
        item = result.configuration
        if len(result.failures) == len(cases):
            failing = f"all {len(cases)}"
        else:
            failing = ", ".join(name for name in cases if name in result.failures)
        if result.problems:
            failing = "; ".join(filter(None, [failing] + result.problems))
        rows.append([item.name, item.period, f"{item.period_ps / 1000:.3f}", item.ring, f"{item.ring_ps / 1000:.3f}",
                     str(item.seed), f"{item.phase_ps / 1000:.3f}", result.generator,
                     f"{result.passed(cases)}/{len(cases)}", commit, failing or "none"])

    # A simple table: the last column may run past its border.
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines.append("Periods and the phase are in ns.")
    lines.append("")
    lines.append(border)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(border)
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    failed = [result for result in results if result.failures]
    if failed:
        lines += ["", "First error of each failing case", "--------------------------------", ""]
        for result in failed:
            lines.append(f"``{result.configuration.name}``")
            lines.append("")
            reasons = set(result.failures.values())
            if len(result.failures) == len(cases) and len(reasons) == 1:
                lines.append(f"- all {len(cases)} cases: {rst_text(reasons.pop())}")
            else:
                lines += [f"- ``{name}``: {rst_text(result.failures[name])}"
                          for name in cases if name in result.failures]
            lines.append("")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def rst_text(text):
    text = text if len(text) <= 200 else text[:197] + "..."
    return text.replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")


def commit_name():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def run(options):
    configurations = select(options.set)
    cases = case_names()
    commit = commit_name()
    Path(options.out).mkdir(parents=True, exist_ok=True)
    print(f"clock_sweep: {len(configurations)} configurations, {len(cases)} cases each, {options.jobs} at a time",
          flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_configuration, item, cases, options): item for item in configurations}
        for future in concurrent.futures.as_completed(futures):
            item = futures[future]
            try:
                result = future.result()
            except Exception as error:
                result = Result(item, generator="not run")
                result.problems.append(f"the runner failed: {error}")
                result.failures = {name: "not run" for name in cases}
            results[item.name] = result
            state = "pass" if result.ok() else "FAIL"
            print(f"{item.name}: {state}, {result.passed(cases)}/{len(cases)} cases, phase "
                  f"{item.phase_ps / 1000:.3f} ns, seed {item.seed}, generator {result.generator}"
                  + (f", failing {', '.join(sorted(result.failures))}" if result.failures else "")
                  + (f", {'; '.join(result.problems)}" if result.problems else ""), flush=True)
    ordered = [results[item.name] for item in configurations]
    write_table(options.table, ordered, cases, options, commit)
    print(f"clock_sweep: table in {options.table}")
    return 0 if all(result.ok() for result in ordered) else 1


def list_plan(options):
    for item in select(options.set):
        print(f"{item.name} period_ns={item.period} ring_ns={item.ring} seed={item.seed} {item.ring_line()}")
    return 0


def check_log(options):
    cases = options.cases.split(",")
    verdict = parse_log(Path(options.log).read_text(errors="replace"), cases)
    for name in cases:
        print(f"{name}: {'FAIL ' + verdict.failures[name] if name in verdict.failures else 'pass'}")
    for problem in verdict.run_problems:
        print(f"run: {problem}")
    if not verdict.bench_pass:
        print("run: the log does not end with BENCH PASS")
    print(f"ring: {verdict.ring}")
    return 1 if verdict.failures or verdict.run_problems or not verdict.bench_pass else 0


def main():
    global SIM_LEVEL, DESIGN
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command_name", required=True)

    sweep = commands.add_parser("run", help="generate, simulate and tabulate a set of configurations")
    sweep.add_argument("--set", default="full", help="full, ci, or plan names and PERIOD/RING[/SEED] items")
    sweep.add_argument("--jobs", type=int, default=8)
    sweep.add_argument("--timeout", type=int, default=900, help="seconds for each generator and simulation run")
    sweep.add_argument("--out", default="build/clock_sweep")
    sweep.add_argument("--table", default="build/clock_sweep/summary.rst")
    sweep.add_argument("--make", default="make")
    sweep.add_argument("--command", default="scripts/clock_sweep.py run", help="the command named in the table")
    sweep.add_argument("--level", default=SIM_LEVEL, help="the design description swept, designs/LEVEL.json")

    listing = commands.add_parser("plan", help="list the configurations of a set")
    listing.add_argument("--set", default="full")

    parse = commands.add_parser("parse", help="judge one simulation log")
    parse.add_argument("--log", required=True)
    parse.add_argument("--cases", required=True, help="case names separated by commas")
    options = parser.parse_args()

    if options.command_name == "run":
        SIM_LEVEL = options.level
        DESIGN = f"designs/{SIM_LEVEL}.json"
        if not Path(DESIGN).is_file():
            parser.error(f"--level {SIM_LEVEL}: no {DESIGN}")
        if options.jobs < 1:
            parser.error("--jobs must be 1 or more")
        return run(options)
    if options.command_name == "plan":
        return list_plan(options)
    return check_log(options)


if __name__ == "__main__":
    sys.exit(main())

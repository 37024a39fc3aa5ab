#!/usr/bin/env python3
"""Runs one command under a wall-clock limit and a floor on the machine's available memory."""

import argparse
import os
import signal
import subprocess
import sys
import time


def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wall-s", type=float, required=True, help="stop the command after this many seconds")
    parser.add_argument("--min-available-gb", type=float, default=10.0)
    parser.add_argument("--label", default="run")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # Memory before the start
    # Another long job may share the machine, so the run starts only with room to spare.
    free = available_gb()
    print(f"{args.label}: {free:.1f} GB available at the start")
    if free < args.min_available_gb:
        print(f"{args.label}: FAILED, fewer than {args.min_available_gb:.0f} GB available, not started")
        return 1

    start = time.monotonic()
    process = subprocess.Popen(command, start_new_session=True)
    stopped = ""
    lowest = free
    while process.poll() is None:
        time.sleep(0.5)
        free = available_gb()
        lowest = min(lowest, free)
        if free < args.min_available_gb:
            stopped = f"available memory fell to {free:.1f} GB"
        elif time.monotonic() - start > args.wall_s:
            stopped = f"the wall-clock limit of {args.wall_s:.0f} s passed"
        if stopped:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=20)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            break

    elapsed = time.monotonic() - start
    if stopped:
        print(f"{args.label}: FAILED, stopped after {elapsed:.1f} s because {stopped}")
        return 1
    print(f"{args.label}: exit {process.returncode} after {elapsed:.1f} s, lowest available memory {lowest:.1f} GB")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())

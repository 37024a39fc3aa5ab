#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a stitched netlist in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "scan", "sg13g2_slgcp_1.sv")

# Top chains: its own three, then three for each partition (interface description, scan chains)
TAPS = 4
CHAINS_PER_LEVEL = 3

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*);", re.M)
CLOCK_PIN = re.compile(r"\.CLK\s*\(\s*([^)\s]+)\s*\)")
CHAIN_LINE = re.compile(r"^chain (\d+) clock (\w+) .*\blength (\d+)\b", re.M)


def read_chains(path):
    """Chain number -> (clock, length), from the stitch's report."""
    if not os.path.exists(path):
        sys.exit(f"scan shift: no chain report {path}")
    with open(path) as report:
        chains = {int(number): (clock, int(length)) for number, clock, length in CHAIN_LINE.findall(report.read())}
    if sorted(chains) != list(range(CHAINS_PER_LEVEL)):
        sys.exit(f"scan shift: {path} describes chains {sorted(chains)}, not 0 to {CHAINS_PER_LEVEL - 1}")
    return chains


def count_flops(netlist, spare_prefix):
    """Scan flip-flops, spare scan flip-flops and any other register cells of a flat netlist."""
    if not os.path.exists(netlist):
        sys.exit(f"scan shift: no netlist {netlist}")
    with open(netlist) as text:
        cells = CELL.findall(text.read())
    ties = {name.lstrip("\\") for cell, name, _ in cells if cell.startswith("sg13g2_tielo")}
    scan = 0
    spares = 0
    clocked_spares = []
    for cell, name, pins in cells:
        if not cell.startswith("sg13g2_sdf"):
            continue
        if not (spare_prefix and name.lstrip("\\").startswith(spare_prefix)):
            scan += 1
            continue
        spares += 1
        clock = CLOCK_PIN.search(pins)
        if not clock or not tied_low(clock.group(1), cells, ties):
            clocked_spares.append(name)
    plain = sorted({cell for cell, _, _ in cells if re.match(r"sg13g2_(df|dl[hl])", cell)})
    return scan, spares, clocked_spares, plain


def tied_low(net, cells, ties):
    """A spare flop's clock must come from a tie-low cell, or it is no spare."""
    net = net.lstrip("\\")
    for cell, name, pins in cells:
        if name.lstrip("\\") in ties and re.search(r"\.L_LO\s*\(\s*\\?" + re.escape(net) + r"\s*\)", pins):
            return True
    return net in ("1'b0", "1'h0")


def check_coverage(netlist, chains, spare_prefix):
    scan, spares, clocked_spares, plain = count_flops(netlist, spare_prefix)
    chained = sum(length for _, length in chains.values())
    print(f"{os.path.basename(netlist)}: {scan} scan flip-flops, {chained} in the chains, "
          f"{spares} spare scan flip-flops outside them")
    problems = []
    if plain:
        problems.append(f"{netlist} holds registers without scan: {', '.join(plain)}")
    if scan != chained:
        problems.append(f"{netlist} has {scan} scan flip-flops but its chains hold {chained}")
    if clocked_spares:
        problems.append(f"{netlist} has spare flip-flops whose clock is not tied low: {', '.join(clocked_spares[:5])}")
    return problems


def cell_models(args):
    """Functional cell models from Liberty, built once per Liberty file."""
    models = os.path.join(args.out, "cells.v")
    if not os.path.exists(models) or os.path.getmtime(models) < os.path.getmtime(args.liberty):
        script = f"read_liberty -ignore_miss_func -ignore_miss_dir {args.liberty}; write_verilog -noattr {models}"
        subprocess.run([args.yosys, "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return models


def write_chain_header(path, chain_list):
    lengths = ", ".join(str(length) for _, length in chain_list)
    on_ring = ", ".join("1'b1" if clock == "ring_clk" else "1'b0" for clock, _ in chain_list)
    with open(path, "w") as header:
        header.write(f"localparam int CHAINS = {len(chain_list)};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_ON_RING [CHAINS] = '{{{on_ring}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["ddp_tap", "ostia_ddp"], required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist after stitching")
    parser.add_argument("--chains", required=True, help="the stitch's chain report of that netlist")
    parser.add_argument("--tap-netlist", help="the partition's netlist after stitching (top only)")
    parser.add_argument("--tap-chains", help="the partition's chain report (top only)")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell models")
    parser.add_argument("--sram-models", nargs="+", default=[], help="the kit's SRAM models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--spare-prefix", default="",
                        help="spare scan flip-flops, left out of the chains with their clock tied low")
    args = parser.parse_args()

    top = args.level == "ostia_ddp"
    if top and not (args.tap_netlist and args.tap_chains):
        sys.exit("scan shift: the top needs --tap-netlist and --tap-chains")
    os.makedirs(args.out, exist_ok=True)
    start = time.monotonic()

    # Chains and coverage
    chains = read_chains(args.chains)
    problems = check_coverage(args.netlist, chains, args.spare_prefix)
    chain_list = [chains[number] for number in range(CHAINS_PER_LEVEL)]
    netlists = [args.netlist]
    if top:
        tap_chains = read_chains(args.tap_chains)
        problems += check_coverage(args.tap_netlist, tap_chains, args.spare_prefix)
        chain_list += [tap_chains[number] for _ in range(TAPS) for number in range(CHAINS_PER_LEVEL)]
        netlists.append(args.tap_netlist)
    for problem in problems:
        print(f"scan shift: {problem}")
    write_chain_header(os.path.join(args.out, "scan_chains.svh"), chain_list)

    # Build
    build = os.path.join(args.out, "verilator")
    command = [args.verilator, "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", build,
               "+define+FUNCTIONAL", f"+incdir+{args.out}"]
    if top:
        command.append("+define+SCAN_TOP")
    command += [cell_models(args), CLOCK_GATE_MODEL, *args.sram_models, *netlists, BENCH]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        sys.exit(f"scan shift: the build failed, see {args.out}/build.log")
    build_seconds = time.monotonic() - start

    # Shift
    with open(os.path.join(args.out, "shift.log"), "w") as log:
        run = subprocess.run([os.path.join(build, "Vscan_shift_tb"), f"+seed={args.seed}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("SCAN", "chain "))]
    print("\n".join(lines))
    print(f"build {build_seconds:.0f} s, shift {time.monotonic() - start - build_seconds:.0f} s")

    verdict = lines[-1] if lines else ""
    if run.returncode != 0 or verdict != "SCAN PASS" or problems:
        print(f"scan shift: {args.level} FAILED")
        return 1
    print(f"scan shift: {args.level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file, its size, checksum, commit and content."""
import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Content by file name, first match wins
CONTENTS = [
    (r"(\w+)\.gds$", "GDS of {0}"),
    (r"(\w+)\.lef$", "LEF abstract of {0}"),
    (r"(\w+)_(slow|typ|fast)\.lib$", "Liberty timing view of {0}, corner {corner}"),
    (r"(\w+)_physical\.v$", "final netlist of {0} with physical-only cells (fill, decap, antenna)"),
    (r"(\w+)\.v$", "final netlist of {0} without physical-only cells"),
    (r"(u_tap\d)_(slow|fast)\.spef$", "SPEF of ddp_tap, corner {corner}, for instance {0} (read_spef -path {0})"),
    (r"(\w+)_(slow|fast)\.spef$", "SPEF of {0}, corner {corner}"),
    (r"(\w+)_(func|shift)\.sdc$", "constraints of {0}, mode {1}"),
    (r"ostia_ddp_pins\.csv$", "pin order of ostia_ddp for the stream hub"),
    (r"(\w+)_spares\.tsv$", "spare cells and their ties in {0}: instance, cell, place and orientation"),
    (r"budgets\.rst$", "partition port budgets"),
    (r"budgets\.csv$", "flat timing against the partition budgets, every instance"),
    (r"summary\.txt$", "flat timing summary"),
    (r"(\w+)/ports\.tsv$", "flat timing at the partition ports, {0}"),
    (r"(\w+)/setup\.rpt$", "flat timing setup paths, {0}"),
    (r"(\w+)/hold\.rpt$", "flat timing hold paths, {0}"),
]


def describe(path):
    for pattern, text in CONTENTS:
        match = re.search(pattern, path)
        if match:
            corner = CORNERS.get(match.group(2), "") if match.lastindex and match.lastindex >= 2 else ""
            return text.format(*match.groups(), corner=corner)
    sys.exit(f"manifest: no description for {path}")


def commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "-C", root, "status", "--porcelain"], capture_output=True, text=True,
                            check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--skip", nargs="*", default=[], help="subfolders that are no part of the hand-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    built_from = commit(".")
    rows = []
    for folder, subfolders, files in os.walk(args.dir):
        if os.path.samefile(folder, args.dir):
            subfolders[:] = [name for name in subfolders if name not in args.skip]
        subfolders.sort()
        for name in sorted(files):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.dir)
            if os.path.abspath(path) == os.path.abspath(args.out):
                continue
            rows.append((relative, str(os.path.getsize(path)), sha256(path), built_from, describe(relative)))

    with open(args.out, "w") as out:
        out.write("file\tbytes\tsha256\tcommit\tcontent\n")
        for row in sorted(rows):
            out.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files, commit {built_from}")


if __name__ == "__main__":
    main()

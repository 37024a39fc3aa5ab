#!/usr/bin/env python3
"""Writes the netlist copy of a register-by-register proof: scan muxes cut, scan_out off, undefined reads masked."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(?P<type>sg13g2_\w+)\s+(?P<name>\\\S+\s+|[A-Za-z_][\w$]*\s*)\((?P<pins>[^;]*)\);",
                  re.M)
PIN = re.compile(r"\.(?P<pin>\w+)\(\s*(?P<net>[^()]*?)\s*\)")


def instance_name(cell):
    return cell.group("name").strip().lstrip("\\")


def pin_net(cell, pin):
    for found in PIN.finditer(cell.group("pins")):
        if found.group("pin") == pin:
            return found.group("net")
    return None


def net_text(net):
    """A net as written in a pin: an escaped name needs its closing space."""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-scan", action="store_true",
                        help="tie the scan enable of every scan flip-flop low, so that each takes its D alone")
    parser.add_argument("--strip-scan-out", action="store_true", help="scan_out becomes a plain wire")
    parser.add_argument("--mask", nargs=3, action="append", default=[], metavar=("REGISTER", "POINTER", "COUNT"),
                        help="force the input of REGISTER[*] to 0 while POINTER is all ones and COUNT is not 0")
    args = parser.parse_args()

    with open(args.netlist) as text:
        netlist = text.read()
    cells = list(CELL.finditer(netlist))
    by_name = {instance_name(cell): cell for cell in cells}

    # Scan enables
    # Only the flip-flops' own multiplexers are cut, and scan_en still reaches the clock gates.
    replacements = {}
    cut = 0
    if args.cut_scan:
        for cell in cells:
            if not cell.group("type").startswith("sg13g2_sdf"):
                continue
            pins = re.sub(r"\.SCE\(\s*[^()]*?\s*\)", ".SCE(1'b0)", cell.group("pins"), count=1)
            replacements[cell.start()] = (cell, pins)
            cut += 1
        if cut == 0:
            sys.exit("equiv candidate: no scan flip-flop to cut")

    # Masks
    wires = []
    added = []
    masked = 0
    for index, (register, pointer, count) in enumerate(args.mask):
        def bits(prefix):
            found = {}
            for name, cell in by_name.items():
                match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]\$_\w+", name)
                if match and re.match(r"sg13g2_s?df", cell.group("type")):
                    found[int(match.group(1))] = cell
            if not found:
                sys.exit(f"equiv candidate: no flip-flop {prefix}[*]")
            return [found[bit] for bit in sorted(found)]

        pointer_nets = [pin_net(cell, "Q") for cell in bits(pointer)]
        count_nets = [pin_net(cell, "Q") for cell in bits(count)]
        if len(pointer_nets) != 4 or len(count_nets) != 4:
            sys.exit(f"equiv candidate: the mask takes a 4-bit pointer and count, not {pointer} and {count}")
        all_ones = f"mask_{index}_all_ones"
        nonzero = f"mask_{index}_nonzero"
        keep = f"mask_{index}_keep"
        wires += [all_ones, nonzero, keep]
        added.append(f" sg13g2_and4_1 mask_{index}_pointer (.A({net_text(pointer_nets[0])}), "
                     f".B({net_text(pointer_nets[1])}), .C({net_text(pointer_nets[2])}), "
                     f".D({net_text(pointer_nets[3])}), .X({all_ones}));\n")
        added.append(f" sg13g2_or4_1 mask_{index}_count (.A({net_text(count_nets[0])}), "
                     f".B({net_text(count_nets[1])}), .C({net_text(count_nets[2])}), "
                     f".D({net_text(count_nets[3])}), .X({nonzero}));\n")
        added.append(f" sg13g2_nand2_1 mask_{index}_keep (.A({all_ones}), .B({nonzero}), .Y({keep}));\n")
        for bit, cell in enumerate(bits(register)):
            data = pin_net(cell, "D")
            gated = f"mask_{index}_data_{bit}"
            wires.append(gated)
            added.append(f" sg13g2_and2_1 mask_{index}_and_{bit} (.A({net_text(data)}), .B({keep}), .X({gated}));\n")
            start = cell.start()
            current = replacements.get(start, (cell, cell.group("pins")))[1]
            current = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({gated})", current, count=1)
            replacements[start] = (cell, current)
            masked += 1

    # Text
    pieces = []
    position = 0
    for start in sorted(replacements):
        cell, pins = replacements[start]
        pieces.append(netlist[position:cell.start("pins")])
        pieces.append(pins)
        position = cell.end("pins")
    pieces.append(netlist[position:])
    text = "".join(pieces)

    if wires:
        first_wire = re.search(r"^\s*wire\s", text, re.M)
        declarations = "".join(f" wire {wire};\n" for wire in wires)
        text = text[:first_wire.start()] + declarations + text[first_wire.start():]
        end = text.rindex("endmodule")
        text = text[:end] + "".join(added) + text[end:]

    if args.strip_scan_out:
        header = re.compile(r"(\bmodule\s+\S+\s*\([^;]*?),\s*scan_out\b")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)scan_out;", re.M)
        if not header.search(text) or not declaration.search(text):
            sys.exit("equiv candidate: no scan_out port to strip")
        text = declaration.sub(r"\1wire\2scan_out;", header.sub(r"\1", text, count=1), count=1)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"equiv candidate: {cut} scan enables cut, {masked} register inputs masked"
          f"{', scan_out stripped' if args.strip_scan_out else ''}")


if __name__ == "__main__":
    sys.exit(main())

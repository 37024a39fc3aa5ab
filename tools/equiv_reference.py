#!/usr/bin/env python3
"""Writes the RTL reference of a register-by-register proof, optionally with the scan chains of a stitched netlist."""

import argparse
import re
import sys

# The flip-flops that synthesis may use only clear, so it keeps a bit that resets to 1 as its complement,
# with an inverter on each side, and names the flip-flop with a set suffix. A register-by-register comparison
# then needs the reference in the same encoding: D and Q of those bits pass through an XOR with the reset value,
# and the register clears to 0. The rewrite changes no behaviour of the reference at its ports.

REGISTER = re.compile(r"\\\$adff\s+#\((?P<parameters>[^;]*?)\)\s+(?P<name>\S+)\s+\((?P<pins>[^;]*?)\);")
RESET_VALUE = re.compile(r"\.ARST_VALUE\((?P<width>\d+)'(?P<base>[hb])(?P<digits>[0-9a-fA-F]+)\)")
PIN = re.compile(r"\.(?P<pin>\w+)\((?P<net>.*?)\)\s*(?:,|$)", re.S)
SET_SUFFIX = re.compile(r"\$_DFFE?_P[PN]1P?_$")
NETLIST_REGISTER = re.compile(r"^\s*sg13g2_s?df\w+\s+\\(\S+)\s", re.M)


def plain_name(net):
    """A whole wire, escaped or simple, or None for a slice, constant or concatenation."""
    net = net.strip()
    if re.fullmatch(r"\\\S+", net) or re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return None


def token(net):
    """The wire as it stands in the text: an escaped name ends at a space."""
    if net.startswith("\\"):
        return re.compile(r"(?<=[\s({,])" + re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")


def bit_names(net, width):
    base = net.lstrip("\\")
    return [base] if width == 1 else [f"{base}[{bit}]" for bit in range(width)]


def netlist_set_bits(path):
    """Register bits that the netlist keeps complemented, by their names without the type suffix."""
    with open(path) as text:
        names = NETLIST_REGISTER.findall(text.read())
    return {SET_SUFFIX.sub("", name) for name in names if SET_SUFFIX.search(name)}


def xor_cell(name, width, a, b, y):
    return (f"  \\$xor  #(\n    .A_SIGNED(32'd0),\n    .A_WIDTH(32'd{width}),\n    .B_SIGNED(32'd0),\n"
            f"    .B_WIDTH(32'd{width}),\n    .Y_WIDTH(32'd{width})\n  ) {name} (\n    .A({a}),\n"
            f"    .B({b}),\n    .Y({y})\n  );\n")


# Scan chains
WIRE = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
ANY_REGISTER = re.compile(r"\\\$a?dff\s+#\([^;]*?\)\s+(?P<name>\S+)\s+\((?P<pins>[^;]*?)\);")
CHAIN_HEADER = re.compile(r"^chain (\d+) clock (\w+) (\S+) (\S+) length (\d+)\b", re.M)
SCALAR = (0, 0)


def split_concatenation(expression):
    """The parts of {a, b, c}, most significant first, or the expression alone."""
    expression = expression.strip()
    if not expression.startswith("{"):
        return [expression]
    parts = []
    depth = 0
    current = ""
    for character in expression[1:-1]:
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current.strip())
    return parts


def expression_bits(expression, ranges):
    """The bits of an expression, least significant first, each as (wire, bit) or ('const', value)."""
    bits = []
    for part in reversed(split_concatenation(expression)):
        constant = re.fullmatch(r"(\d+)'([hb])([0-9a-fA-Fx]+)", part)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3)
            value = int(digits, 16 if constant.group(2) == "h" else 2) if "x" not in digits else None
            bits += [("const", None if value is None else value >> bit & 1) for bit in range(width)]
            continue
        found = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", part)
        if not found or found.group(1) not in ranges:
            sys.exit(f"equiv reference: can't read the expression {part}")
        wire = found.group(1)
        low, high = ranges[wire]
        if found.group(2) is None:
            bits += [(wire, bit) for bit in range(low, high + 1)]
        elif found.group(3) is None:
            bits.append((wire, int(found.group(2))))
        else:
            bits += [(wire, bit) for bit in range(int(found.group(3)), int(found.group(2)) + 1)]
    return bits


def bit_text(bit, ranges):
    """A bit as the reference writes it: a wire declared without a range takes no select."""
    wire, index = bit
    return f"{wire} " if ranges[wire] is SCALAR else f"{wire} [{index}]"


def read_chains(path):
    with open(path) as report:
        text = report.read()
    chains = {int(found.group(1)): {"scan_in": found.group(3), "scan_out": found.group(4),
                                    "length": int(found.group(5)), "elements": []}
              for found in CHAIN_HEADER.finditer(text)}
    current = None
    for line in text.splitlines():
        header = re.fullmatch(r"chain (\d+)", line.strip())
        if header:
            current = chains[int(header.group(1))]
        elif current is not None and line.startswith("  ") and line.strip():
            current["elements"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return chains


def add_scan(text, chains, scan_enable):
    """Puts a multiplexer in front of every register bit: scan_en takes the previous element of its chain."""
    ranges = {}
    for found in WIRE.finditer(text):
        if found.group(1) is None:
            ranges[found.group(3)] = SCALAR
        else:
            ranges.setdefault(found.group(3), (int(found.group(2)), int(found.group(1))))

    # Register bits by their wire bit
    registers = []
    owner = {}
    for match in ANY_REGISTER.finditer(text):
        pins = {pin.group("pin"): pin.group("net").strip() for pin in PIN.finditer(match.group("pins"))}
        bits = expression_bits(pins["Q"], ranges)
        registers.append((match, pins, bits))
        for position, bit in enumerate(bits):
            owner[bit] = (len(registers) - 1, position)

    def golden_bit(element):
        name = re.sub(r"\$_\w+_$", "", element)
        for wire in ("\\" + name, name):
            if ranges.get(wire) is SCALAR:
                return (wire, 0)
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found:
            for wire in ("\\" + found.group(1), found.group(1)):
                if wire in ranges and ranges[wire][0] <= int(found.group(2)) <= ranges[wire][1]:
                    return (wire, int(found.group(2)))
        sys.exit(f"equiv reference: chain element {element} has no register in the reference")

    # Sources in chain order
    source = {}
    ends = {}
    for number, chain in sorted(chains.items()):
        if len(chain["elements"]) != chain["length"]:
            sys.exit(f"equiv reference: chain {number} lists {len(chain['elements'])} of {chain['length']}")
        previous = chain["scan_in"]
        for element in chain["elements"]:
            bit = golden_bit(element)
            if bit not in owner or bit in source:
                sys.exit(f"equiv reference: chain element {element} is no register bit, or twice in the chains")
            source[bit] = previous
            previous = bit_text(bit, ranges)
        ends[chain["scan_out"]] = previous
    missing = [bit_text(bit, ranges) for bit in owner if bit not in source]
    if missing:
        sys.exit(f"equiv reference: {len(missing)} register bits in no chain, such as {', '.join(missing[:3])}")

    # Multiplexers
    pieces = []
    added = []
    position = 0
    for index, (match, pins, bits) in enumerate(registers):
        width = len(bits)
        scan_data = f"\\scan_d_{index} "
        functional = f"\\functional_d_{index} "
        sources = ", ".join(source[bit] for bit in reversed(bits))
        added.append(f"  wire [{width - 1}:0] {scan_data};\n  wire [{width - 1}:0] {functional};\n")
        added.append(f"  assign {functional} = {pins['D']} ;\n")
        added.append(f"  \\$mux  #(\n    .WIDTH(32'd{width})\n  ) \\scan_mux_{index}  (\n    .A({functional}),\n"
                     f"    .B({{ {sources} }}),\n    .S({scan_enable}),\n    .Y({scan_data})\n  );\n")
        pieces.append(text[position:match.start()])
        pieces.append(re.sub(r"\.D\((.*?)\)(\s*,)", lambda pin: f".D({scan_data}){pin.group(2)}", match.group(0),
                             count=1, flags=re.S))
        position = match.end()
    pieces.append(text[position:])
    text = "".join(pieces)

    # Chain ends
    # The RTL ties the level's own scan outputs low, so those bits of scan_out are taken from the chain ends.
    assign = re.search(r"^\s*assign\s+scan_out\s*=\s*(.*?);", text, re.M)
    if not assign:
        sys.exit("equiv reference: no assignment of scan_out")
    outputs = expression_bits(assign.group(1), ranges)
    for port, end in ends.items():
        bit = int(re.fullmatch(r"scan_out\[(\d+)\]", port).group(1))
        if outputs[bit] != ("const", 0):
            sys.exit(f"equiv reference: {port} is not tied low in the RTL")
        outputs[bit] = end
    def output_text(bit):
        if isinstance(bit, str):
            return bit
        if bit[0] == "const":
            return "1'bx" if bit[1] is None else f"1'b{bit[1]}"
        return bit_text(bit, ranges)

    driven = ", ".join(output_text(bit) for bit in reversed(outputs))
    text = text[:assign.start(1)] + "{ " + driven + " }" + text[assign.end(1):]

    first_cell = re.search(r"^\s*\\\$", text, re.M).start()
    text = text[:first_cell] + "".join(line for line in added if line.lstrip().startswith("wire")) + text[first_cell:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(line for line in added if not line.lstrip().startswith("wire")) + text[end:]
    return text, len(source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist whose set-suffixed flip-flops must match")
    parser.add_argument("--undefined-reads", type=int, default=0,
                        help="how many multiplexers choose x on a read past an array's end")
    parser.add_argument("--chains", help="the stitch's chain report: the reference gets the scan multiplexers")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.reference) as text:
        reference = text.read()

    # Registers with bits that reset to 1
    rewrites = []
    for match in REGISTER.finditer(reference):
        reset = RESET_VALUE.search(match.group("parameters"))
        if not reset:
            continue
        width = int(reset.group("width"))
        value = int(reset.group("digits"), 16 if reset.group("base") == "h" else 2)
        if value == 0:
            continue
        pins = {pin.group("pin"): pin.group("net").strip() for pin in PIN.finditer(match.group("pins"))}
        output = plain_name(pins.get("Q", ""))
        declared = re.search(r"^\s*wire\s+(?:\[(\d+):0\]\s+)?" + re.escape(output or "?") + r"\s*;",
                             reference, re.M) if output else None
        declared_width = int(declared.group(1)) + 1 if declared and declared.group(1) else 1
        if not output or not declared or declared_width != width:
            sys.exit(f"equiv reference: register {match.group('name')} drives {pins.get('Q')}, not one whole wire")
        rewrites.append((match, width, value, pins["D"], output))

    # Agreement with the netlist
    expected = {name for _, width, value, _, output in rewrites
                for bit, name in enumerate(bit_names(output, width)) if value >> bit & 1}
    found = netlist_set_bits(args.netlist)
    if expected != found:
        only_reference = sorted(expected - found)[:5]
        only_netlist = sorted(found - expected)[:5]
        sys.exit(f"equiv reference: reset-to-one bits differ: reference only {only_reference}, "
                 f"netlist only {only_netlist}")

    # Rewrite
    # The register keeps its output wire, so that it pairs by name, and every reader takes the corrected copy.
    # Placeholders keep the register's own pin, the declaration and the correcting XOR's input off the renaming.
    def raw(index):
        return f"__RAW_{index}__"

    added = []
    for index, (match, width, value, data, output) in enumerate(rewrites):
        base = output.lstrip("\\")
        constant = f"{width}'h{value:x}"
        added.append(xor_cell(f"\\ones_d_{index} ", width, data + " ", constant, f"\\{base}$stored_d "))
        added.append(xor_cell(f"\\ones_q_{index} ", width, raw(index), constant, f"\\{base}$value "))

    pieces = []
    position = 0
    for index, (match, width, value, data, output) in enumerate(rewrites):
        base = output.lstrip("\\")
        pieces.append(reference[position:match.start()])
        cell = match.group(0)
        cell = RESET_VALUE.sub(f".ARST_VALUE({width}'h0)", cell)
        cell = re.sub(r"\.D\((.*?)\)(\s*,)", lambda pin: f".D(\\{base}$stored_d ){pin.group(2)}", cell, count=1,
                      flags=re.S)
        cell = re.sub(r"\.Q\(\s*" + re.escape(output) + r"\s*\)", lambda pin: f".Q({raw(index)} )", cell, count=1)
        pieces.append(cell)
        position = match.end()
    pieces.append(reference[position:])
    text = "".join(pieces)
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]

    for index, (_, width, _, _, output) in enumerate(rewrites):
        base = output.lstrip("\\")
        wires = f"\n  wire [{width - 1}:0] \\{base}$stored_d ;\n  wire [{width - 1}:0] \\{base}$value ;"
        declaration = re.compile(r"^(\s*wire\s+(?:\[\d+:0\]\s+)?)" + re.escape(output) + r"(\s*;)", re.M)
        text = declaration.sub(lambda found: found.group(1) + f"__DECLARED_{index}__" + found.group(2) + wires, text,
                               count=1)
        text = token(output).sub(lambda found: f"\\{output.lstrip(chr(92))}$value", text)
    for index, (_, _, _, _, output) in enumerate(rewrites):
        text = text.replace(f"__DECLARED_{index}__", output).replace(raw(index), output + " ")

    # Undefined reads
    # A read past the end of an array is x in the reference. A register-by-register proof can't let an x take any
    # value, so each such choice is made 0 here, and the candidate's copy forces the same register input to 0
    # under the same condition (--mask of the candidate script). What is proved is then exactly that the netlist
    # agrees wherever the reference is defined.
    undefined = re.compile(r"(\\\$mux\s+#\([^;]*?\)\s+(\S+)\s+\([^;]*?\.[AB]\()(\d+)'b(x+)(\)[^;]*?\);)")
    refined = []

    def refine(found):
        refined.append(found.group(2))
        return f"{found.group(1)}{found.group(3)}'h0{found.group(5)}"

    text = undefined.sub(refine, text)
    if len(refined) != args.undefined_reads:
        sys.exit(f"equiv reference: {len(refined)} undefined reads ({', '.join(refined)}), "
                 f"expected {args.undefined_reads}")

    scanned = 0
    if args.chains:
        text, scanned = add_scan(text, read_chains(args.chains), args.scan_enable)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"equiv reference: {len(expected)} bits in {len(rewrites)} registers stored complemented, "
          f"{len(refined)} undefined reads made 0, {scanned} register bits behind scan multiplexers")


if __name__ == "__main__":
    sys.exit(main())

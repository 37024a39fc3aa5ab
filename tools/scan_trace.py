#!/usr/bin/env python3
"""Traces every scan chain of a stitched flat netlist through its cells and compares it with the chain report."""

import argparse
import re
import sys

# Links may pass through buffers, inverters and plain assignments. An odd number of inverters on a link, a link
# that ends anywhere but at the element before it, or a flip-flop outside every chain is an error.

CELL = re.compile(r"^\s*(?P<type>[A-Za-z_]\w*)\s+(?:#\([^;]*?\)\s*)?(?P<name>\\\S+\s+|[A-Za-z_][\w$]*\s*)"
                  r"\((?P<pins>[^;]*)\);", re.M)
PIN = re.compile(r"\.(?P<pin>\w+)\(\s*(?P<net>\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(?P<direction>input|output)\s+(?:\[(?P<high>\d+):(?P<low>\d+)\]\s+)?(?P<name>[^\s;]+)\s*;",
                  re.M)
ASSIGN = re.compile(r"^\s*assign\s+(?P<left>\\\S+\s|[^=\s]+)\s*=\s*(?P<right>\\\S+\s|[^;\s]+)\s*;", re.M)
CHAIN_HEADER = re.compile(r"^chain (\d+) clock (\w+) (\S+) (\S+) length (\d+)\b", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "wire", "assign", "inout", "reg"}

# Partition chains at the top: instance, its first top-level bit (interface description, scan chains)
TAP_BITS = {"u_tap0": 3, "u_tap1": 6, "u_tap2": 9, "u_tap3": 12}
TAP_CHAINS = 3


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return re.sub(r"\s+", "", net)


def read_liberty(path):
    """Cell -> {pin: direction} and cell -> {output pin: function}."""
    directions = {}
    functions = {}
    cell = pin = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                functions[cell] = {}
                pin = None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                continue
            found = re.match(r"\s*(?:function|state_function)\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin and pin not in functions[cell]:
                functions[cell][pin] = found.group(1).replace(" ", "")
    return directions, functions


def read_boxes(path):
    """Black box -> {pin: (direction, width)}."""
    boxes = {}
    with open(path) as text:
        source = text.read()
    for module in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", source, re.S):
        boxes[module.group(1)] = {port.group("name"): (port.group("direction"),
                                  int(port.group("high")) - int(port.group("low")) + 1 if port.group("high") else 1)
                                  for port in PORT.finditer(module.group(2))}
    return boxes


def bits_of(net, width):
    """The bits of a pin's connection, least significant first."""
    net = net.strip()
    if net.startswith("{"):
        parts = [clean(part) for part in net[1:-1].split(",")]
        return list(reversed(parts))
    if width == 1:
        return [clean(net)]
    return [f"{clean(net)}[{bit}]" for bit in range(width)]


class Netlist:
    def __init__(self, path, directions, functions, boxes):
        with open(path) as text:
            source = text.read()
        self.cells = {}
        self.drivers = {}
        self.ports = {}
        self.opaque = set()
        for port in PORT.finditer(source):
            width = int(port.group("high")) - int(port.group("low")) + 1 if port.group("high") else 1
            self.ports[port.group("name")] = (port.group("direction"), width)
            if port.group("direction") == "input":
                names = [port.group("name")] if width == 1 else [f"{port.group('name')}[{bit}]" for bit in range(width)]
                for name in names:
                    self.drivers[name] = ("port", name, None)
        for assign in ASSIGN.finditer(source):
            self.drivers[clean(assign.group("left"))] = ("assign", clean(assign.group("right")), None)
        for cell in CELL.finditer(source):
            kind = cell.group("type")
            if kind in KEYWORDS:
                continue
            name = clean(cell.group("name"))
            pins = {found.group("pin"): found.group("net") for found in PIN.finditer(cell.group("pins"))}
            self.cells[name] = (kind, {pin: clean(net) for pin, net in pins.items() if not net.startswith("{")})
            if kind in directions:
                for pin, net in pins.items():
                    if directions[kind].get(pin) == "output":
                        self.drivers[clean(net)] = ("cell", name, pin)
            elif kind in boxes:
                for pin, net in pins.items():
                    direction, width = boxes[kind].get(pin, ("input", 1))
                    for bit, part in enumerate(bits_of(net, width)):
                        label = pin if width == 1 else f"{pin}[{bit}]"
                        if direction == "output":
                            self.drivers[part] = ("box", name, label)
                        self.cells.setdefault(name, (kind, {}))[1][label] = part
            else:
                # Macros stay opaque: a link that reaches one of their outputs ends undriven.
                self.opaque.add(kind)
        self.functions = functions

    def single_input(self, kind, pin):
        """'buffer' or 'inverter' for a one-input cell's output, else None."""
        function = self.functions.get(kind, {}).get(pin, "")
        found = re.fullmatch(r"\(?(!?)\(?([A-Z]\w*)\)?\)?", function)
        if not found:
            return None
        return "inverter" if found.group(1) else "buffer"

    def trace(self, net, through_clock_gates=False):
        """The driver at the end of buffers, inverters and assignments, and the number of inversions."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return ("loop", net, None), inversions
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                if re.fullmatch(r"\d+'[bh][01]", net):
                    return ("constant", net, None), inversions
                return ("undriven", net, None), inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell":
                return driver, inversions
            kind, pins = self.cells[driver[1]]
            if through_clock_gates and "GCLK" == driver[2] and "CLK" in pins:
                net = pins["CLK"]
                continue
            role = self.single_input(kind, driver[2])
            if role is None:
                return driver, inversions
            inputs = [pin for pin in pins if pin != driver[2]]
            if len(inputs) != 1:
                return driver, inversions
            inversions += role == "inverter"
            net = pins[inputs[0]]


def read_chains(path):
    with open(path) as report:
        text = report.read()
    chains = {}
    for header in CHAIN_HEADER.finditer(text):
        number = int(header.group(1))
        chains[number] = {"clock": header.group(2), "scan_in": header.group(3), "scan_out": header.group(4),
                          "length": int(header.group(5)), "elements": []}
    current = None
    for line in text.splitlines():
        found = re.fullmatch(r"chain (\d+)", line.strip())
        if found:
            current = chains[int(found.group(1))]
            continue
        if current is not None and line.startswith("  ") and line.strip():
            current["elements"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return chains


def describe(driver):
    kind, name, pin = driver
    return f"{name}/{pin}" if pin else f"{kind} {name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's flat netlist after stitching")
    parser.add_argument("--chains", required=True, help="the stitch's chain report")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for pin directions and functions")
    parser.add_argument("--boxes", required=True, help="Verilog ports of the black boxes (the partition)")
    parser.add_argument("--level", choices=["ddp_tap", "ostia_ddp"], default="ostia_ddp",
                        help="the top also passes the partitions' chains to its own pins")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--max-errors", type=int, default=20)
    args = parser.parse_args()

    directions, functions = read_liberty(args.liberty)
    boxes = read_boxes(args.boxes)
    netlist = Netlist(args.netlist, directions, functions, boxes)
    chains = read_chains(args.chains)
    errors = []

    def expect(condition, message):
        if not condition:
            errors.append(message)
        return condition

    # Chains of the level's own flip-flops
    chained = {}
    for number in sorted(chains):
        chain = chains[number]
        elements = chain["elements"]
        expect(len(elements) == chain["length"],
               f"chain {number}: the report lists {len(elements)} flip-flops under length {chain['length']}")
        previous = ("port", chain["scan_in"], None)
        inverters = 0
        for position, element in enumerate(elements):
            if element in chained:
                errors.append(f"chain {number}: {element} is also element {chained[element][1]} of chain "
                              f"{chained[element][0]}")
            chained[element] = (number, position)
            if not expect(element in netlist.cells, f"chain {number}: no instance {element}"):
                continue
            kind, pins = netlist.cells[element]
            if not expect(kind.startswith("sg13g2_sdf"), f"chain {number}: {element} is a {kind}, no scan flip-flop"):
                continue
            source, inversions = netlist.trace(pins.get("SCD", ""))
            inverters += inversions
            expect(source == previous and inversions % 2 == 0,
                   f"chain {number} element {position} ({element}): scan input from {describe(source)} with "
                   f"{inversions} inversions, expected {describe(previous)}")
            enable, inversions = netlist.trace(pins.get("SCE", ""))
            expect(enable == ("port", "scan_en", None) and inversions % 2 == 0,
                   f"chain {number} element {position} ({element}): scan enable from {describe(enable)}")
            clock, inversions = netlist.trace(pins.get("CLK", ""), through_clock_gates=True)
            expect(clock == ("port", chain["clock"], None) and inversions % 2 == 0,
                   f"chain {number} element {position} ({element}): clock from {describe(clock)}, "
                   f"expected {chain['clock']}")
            previous = ("cell", element, "Q")
        end, inversions = netlist.trace(chain["scan_out"])
        expect(end == previous and inversions % 2 == 0,
               f"chain {number}: {chain['scan_out']} from {describe(end)} with {inversions} inversions, "
               f"expected {describe(previous)}")
        print(f"chain {number}: {chain['scan_in']} -> {len(elements)} flip-flops on {chain['clock']} -> "
              f"{chain['scan_out']}, {inverters} inverters on its links")

    # Flip-flops outside the chains
    spares = 0
    for name, (kind, pins) in netlist.cells.items():
        if not kind.startswith("sg13g2_sdf") and not re.match(r"sg13g2_(df|dl[hl])", kind):
            continue
        if name.startswith(args.spare_prefix):
            spares += 1
            enable, _ = netlist.trace(pins.get("SCE", ""))
            expect(enable != ("port", "scan_en", None), f"spare {name} takes scan_en")
            continue
        expect(name in chained, f"{name} ({kind}) is in no chain")

    # Partition chains
    taps = TAP_BITS if args.level == "ostia_ddp" else {}
    for instance, first in taps.items():
        if not expect(instance in netlist.cells, f"no partition instance {instance}"):
            continue
        _, pins = netlist.cells[instance]
        for chain in range(TAP_CHAINS):
            source, inversions = netlist.trace(pins.get(f"scan_in[{chain}]", ""))
            expect(source == ("port", f"scan_in[{first + chain}]", None) and inversions % 2 == 0,
                   f"{instance} scan_in[{chain}] from {describe(source)} with {inversions} inversions")
            end, inversions = netlist.trace(f"scan_out[{first + chain}]")
            expect(end == ("box", instance, f"scan_out[{chain}]") and inversions % 2 == 0,
                   f"scan_out[{first + chain}] from {describe(end)} with {inversions} inversions")
        enable, inversions = netlist.trace(pins.get("scan_en", ""))
        expect(enable == ("port", "scan_en", None) and inversions % 2 == 0,
               f"{instance} scan_en from {describe(enable)}")
    if taps:
        print(f"partitions: {len(taps) * TAP_CHAINS} chains from scan_in[14:3] through the partitions' pins "
              f"to scan_out[14:3]")
    print(f"{len(chained)} flip-flops in {len(chains)} chains, {spares} spare flip-flops outside them; "
          f"opaque cells: {', '.join(sorted(netlist.opaque)) or 'none'}")

    for error in errors[:args.max_errors]:
        print(f"scan trace: {error}")
    if errors:
        print(f"SCAN TRACE FAIL ({len(errors)} errors)")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

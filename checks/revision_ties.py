#!/usr/bin/env python3
"""The revision bits of ID in a top netlist: each bit's tie pair, its driving tie and its value."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

from liberty import LibertyError, read_cells

MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.M | re.S)
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
BITS = 8


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        body = None
        for match in MODULE.finditer(text):
            if match.group(1) == top:
                body = match.group(2)
        if body is None:
            raise ValueError(f"module {top} is not in {path}")
        self.cells = {}
        for master, name, connections in STATEMENT.findall(body):
            if master in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net}
            self.cells[plain(name)] = (master, pins)
        if not self.cells:
            raise ValueError(f"no cell instance found in module {top} of {path}")

        # nets joined by assign statements count as one
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.join(plain(left), plain(right))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="demap_top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--expect", required=True, help="the low byte of ID, such as 0x01")
    parser.add_argument("--ties", default="u_registers.u_revision.g_bit[{bit}]",
                        help="instance of a bit's tie pair, with {bit} for the bit")
    parser.add_argument("--register", default="u_registers.u_slave.s_axi_rdata[{bit}]",
                        help="start of the name of the read data register of a bit")
    args = parser.parse_args()

    expect = int(args.expect, 0)
    if not 0 <= expect < 1 << BITS:
        sys.exit(f"revision ties: {args.expect} is not a byte")
    try:
        library = read_cells(args.liberty)
    except (LibertyError, OSError) as error:
        sys.exit(f"revision ties: {error}")
    try:
        netlist = Netlist(args.netlist, args.top)
    except (ValueError, OSError) as error:
        sys.exit(f"revision ties: {error}")

    # readers of every net, by pin direction in the libraries
    readers = {}
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        for pin, net in pins.items():
            net = netlist.find(net)
            if cell is not None and pin in cell.outputs:
                drivers.setdefault(net, []).append(name)
            else:
                readers.setdefault(net, []).append((name, pin))

    def sequential(master):
        cell = library.get(master)
        if cell is None:
            return True
        return any(re.search(r"\bIQN?\b", function) for function in cell.functions.values())

    def reaches(net, register):
        # forward through logic cells, to the first registers
        seen = {net}
        queue = deque([net])
        while queue:
            for name, _ in readers.get(queue.popleft(), []):
                master, pins = netlist.cells[name]
                if sequential(master):
                    if name.startswith(register):
                        return True
                    continue
                for pin in library[master].outputs:
                    if pin in pins:
                        following = netlist.find(pins[pin])
                        if following not in seen:
                            seen.add(following)
                            queue.append(following)
        return False

    faults = []
    value = 0
    for bit in range(BITS):
        stem = args.ties.format(bit=bit)
        loaded = {}
        for level, kind, pin in ((1, "high", "H"), (0, "low", "L")):
            name = f"{stem}.u_{kind}"
            if name not in netlist.cells:
                faults.append(f"bit {bit}: tie {name} is missing")
                continue
            master, pins = netlist.cells[name]
            if not master.startswith(f"TIE{'HI' if level else 'LO'}"):
                faults.append(f"bit {bit}: {name} is a {master}")
                continue
            net = netlist.find(pins[pin]) if pin in pins else None
            loads = readers.get(net, []) if net is not None else []
            others = [driver for driver in drivers.get(net, []) if driver != name]
            if others:
                faults.append(f"bit {bit}: the net of {name} has other drivers ({', '.join(others)})")
            loaded[level] = (name, net, loads)
        if len(loaded) != 2:
            continue
        driving = [level for level in (1, 0) if loaded[level][2]]
        if len(driving) != 1:
            state = "both ties have loads" if driving else "neither tie has a load"
            faults.append(f"bit {bit}: {state}")
            continue
        level = driving[0]
        name, net, loads = loaded[level]
        register = args.register.format(bit=bit)
        if not reaches(net, register):
            faults.append(f"bit {bit}: {name} does not reach the read data register {register}")
            continue
        value |= level << bit
        print(f"bit {bit}: {name} drives {len(loads)} load(s) into {register}, "
              f"{loaded[1 - level][0]} has none")

    if faults:
        for fault in faults:
            print(f"revision ties: {fault}")
        print("REVISION FAIL")
        sys.exit(1)
    if value != expect:
        print(f"revision ties: the ties give 0x{value:02X}, expected 0x{expect:02X}")
        print("REVISION FAIL")
        sys.exit(1)
    print(f"REVISION PASS 0x{value:02X}")


if __name__ == "__main__":
    main()

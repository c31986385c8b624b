"""Reading structural Verilog netlists: modules, ports and cell instances."""

import re
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule\b", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
GATED_CLOCK = re.compile(r"\.GCLK\s*\(\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\)")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, msb, lsb, names in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for port in names.split(","):
                self.ports[port.strip()] = (direction, width)
        self.instances = []
        # integrated clock gates of the kit, with the net on their gated clock output
        self.clock_gates = []
        for cell, instance, connections in INSTANCE.findall(body):
            if cell not in NOT_CELLS:
                self.instances.append((cell, instance, set(PIN.findall(connections))))
                if cell.startswith("ICG"):
                    output = GATED_CLOCK.search(connections)
                    self.clock_gates.append((instance, output.group(1) if output else None))


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        found = 0
        for match in MODULE.finditer(text):
            name = match.group(1)
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = Module(name, match.group(3))
            found += 1
        if found == 0:
            raise NetlistError(f"no module found in {path}")
    return modules


def count_cells(modules, top, select):
    """Cells under top, through every level of the hierarchy, for which select(cell, pins) holds."""
    if top not in modules:
        raise NetlistError(f"module {top} is not in the netlists")
    counts = {}

    def walk(name, trail):
        if name in counts:
            return counts[name]
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        total = 0
        for cell, _, pins in modules[name].instances:
            if cell in modules:
                total += walk(cell, trail | {name})
            elif select(cell, pins):
                total += 1
        counts[name] = total
        return total

    return walk(top, frozenset())

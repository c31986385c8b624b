#!/usr/bin/env python3
"""Scan flush of a level's layout netlist: bench inputs from the chain lists, and the verdict."""

import argparse
import csv
import json
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import LibertyError, read_cells  # noqa: E402
from netlist import INSTANCE, MODULE, NOT_CELLS, NetlistError, count_cells, read_modules  # noqa: E402

COLUMNS = ["chain", "clock", "flops", "scan_in", "scan_out"]
PORT_BIT = re.compile(r"^(\w+)(?:\[(\d+)\])?$")

# Connectivity of a flat netlist
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
ELEMENT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"^(\d*)'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")
BUS = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:wire\s+)?\[(\d+):(\d+)\]\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+([^=;]+?)\s*=\s*([^=;]+?)\s*;", re.M)


def fail(message):
    print(f"scan flush: {message}")
    sys.exit(1)


def read_chains(path, max_length):
    chains = []
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0][:len(COLUMNS)] != COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    for number, row in enumerate(rows[1:], start=2):
        if not any(cell.strip() for cell in row):
            continue
        if len(row) < len(COLUMNS):
            fail(f"{path} line {number} cannot be read: {row}")
        try:
            index = int(row[0])
            length = int(row[2])
        except ValueError:
            fail(f"{path} line {number} cannot be read: {row}")
        ports = []
        for text in row[3:5]:
            match = PORT_BIT.match(text.strip())
            if not match:
                fail(f"{path} line {number}: {text} is not a port bit")
            ports.append((match.group(1), int(match.group(2) or 0)))
        if length < 1:
            fail(f"{path}: chain {index} has {length} flops")
        if length > max_length:
            fail(f"{path}: chain {index} has {length} flops, more than {max_length}")
        chains.append({"index": index, "clock": row[1], "length": length,
                       "in": ports[0], "out": ports[1]})
    if not chains:
        fail(f"{path} lists no chain")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        fail(f"{path} does not number its chains 0 to {len(chains) - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


def ranges(numbers):
    groups = []
    for number in sorted(numbers):
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return ", ".join(str(low) if low == high else f"{low} to {high}" for low, high in groups)


def scan_width(module, name):
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in module.ports:
            fail(f"{name} has no port {port}")
    width = module.ports["scan_in"][1]
    if module.ports["scan_out"][1] != width:
        fail(f"{name}: scan_in has {width} bits and scan_out {module.ports['scan_out'][1]}")
    return width


def check_ports(chains, width, name):
    """Each scan port bit starts or ends exactly one chain of the list."""
    for side, port in (("in", "scan_in"), ("out", "scan_out")):
        if any(chain[side][0] != port for chain in chains):
            fail(f"a chain of {name} starts or ends on a port other than {port}")
        bits = [chain[side][1] for chain in chains]
        unused = set(range(width)) - set(bits)
        twice = {bit for bit in bits if bits.count(bit) > 1}
        outside = {bit for bit in bits if bit >= width}
        if unused or twice or outside:
            found = []
            if unused:
                found.append(f"{port} bits {ranges(unused)} start or end no chain")
            if twice:
                found.append(f"{port} bits {ranges(twice)} serve more than one chain")
            if outside:
                found.append(f"{port} bits {ranges(outside)} are not bits of the port")
            fail(f"{name}: " + ", and ".join(found) + f" (each of 0 to {width - 1} must serve one)")


class Connectivity:
    """Nets of one module, with its repeaters and the scan pins of its block instances.

    A repeater is a cell that the Liberty gives one input and one output, with the input or
    its complement as the output's function, whatever the cell is called.
    """

    def __init__(self, text, name, blocks, cells):
        body = None
        for match in MODULE.finditer(text):
            if match.group(1) == name:
                body = match.group(3)
        if body is None:
            raise NetlistError(f"module {name} is not in the netlist")
        self.buses = {}
        for msb, lsb, names in BUS.findall(body):
            for bus in names.split(","):
                self.buses[bus.strip()] = (int(msb), int(lsb))
        # load entries are (kind, target, inverts, repeater instance)
        self.loads = {}
        self.drivers = {}
        self.kinds = {}
        self.block_inputs = {}
        self.block_outputs = {}
        self.unknown = []
        for target, source in ASSIGN.findall(body):
            for sink, driver in zip(self.bits(target), self.bits(source)):
                if sink is not None and driver is not None:
                    self.loads.setdefault(driver, []).append(("repeater", sink, False, None))
                    self.drivers[sink] = (None, None, driver)
        for cell_name, instance, connections in INSTANCE.findall(body):
            instance = instance.strip()
            if cell_name in NOT_CELLS:
                continue
            pins = self.pins(connections)
            if cell_name in blocks:
                for bit, net in enumerate(pins.get("scan_in", [])):
                    self.block_inputs[(instance, bit)] = net
                    if net is not None:
                        self.loads.setdefault(net, []).append(("block", (instance, bit), False, None))
                for bit, net in enumerate(pins.get("scan_out", [])):
                    self.block_outputs[(instance, bit)] = net
                continue
            cell = cells.get(cell_name)
            if cell is None:
                self.unknown.append((cell_name, instance))
                continue
            kind = cell.kind()
            if kind:
                self.kinds[instance] = kind
                source = (pins.get(cell.inputs[0]) or [None])[0]
                sink = (pins.get(cell.outputs[0]) or [None])[0]
                if sink is not None:
                    self.drivers[sink] = (instance, cell, source)
                if source is not None and sink is not None:
                    self.loads.setdefault(source, []).append(("repeater", sink, kind == "inverter", instance))
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in cell.outputs:
                        self.drivers[net] = (instance, cell, None)
                    elif pin in cell.inputs:
                        self.loads.setdefault(net, []).append(("cell", (instance, cell), False, None))

    def bits(self, expression):
        """Net bits of a connection, bit 0 first, with None for a constant bit."""
        expression = expression.strip()
        if expression.startswith("{"):
            elements = [element.strip() for element in expression[1:-1].split(",")]
        else:
            elements = [expression] if expression else []
        msb_first = []
        for element in elements:
            constant = CONSTANT.match(element)
            if constant:
                msb_first.extend([None] * int(constant.group(1) or 1))
                continue
            match = ELEMENT.match(element)
            if not match:
                raise NetlistError(f"connection {element} cannot be read")
            name, high, low = match.group(1), match.group(2), match.group(3)
            if high is not None and low is None:
                msb_first.append((name, int(high)))
                continue
            if high is not None:
                msb, lsb = int(high), int(low)
            elif name in self.buses:
                msb, lsb = self.buses[name]
            else:
                msb_first.append((name, None))
                continue
            step = -1 if msb >= lsb else 1
            msb_first.extend((name, bit) for bit in range(msb, lsb + step, step))
        return msb_first[::-1]

    def pins(self, connections):
        return {pin: self.bits(expression) for pin, expression in CONNECTION.findall(connections)}

    def reach(self, net, stop, passed=None):
        """Ends reached from a net through repeaters, with the repeaters and inversions on the way.

        Other cells on the way end a path as ("cell", instance, cell). The repeaters of the paths
        that end on a block pin or a stop net are added to passed.
        """
        ends = []
        queue = deque([(net, 0, 0)])
        parents = {net: None}
        while queue:
            current, depth, inversions = queue.popleft()
            if current != net and stop(current):
                ends.append((current, depth, inversions))
                self.trace_back(parents, current, passed)
                continue
            for kind, target, inverts, instance in self.loads.get(current, []):
                if kind == "block":
                    ends.append((("block",) + target, depth, inversions))
                    self.trace_back(parents, current, passed)
                elif kind == "cell":
                    ends.append((("cell",) + target, depth, inversions))
                elif target not in parents:
                    parents[target] = (current, instance)
                    queue.append((target, depth + 1, inversions + inverts))
        return ends

    def trace_back(self, parents, net, passed):
        while passed is not None and parents.get(net):
            net, instance = parents[net]
            if instance is not None:
                passed.add(instance)

    def blocker(self, net):
        """The first cell other than a repeater that drives the net through repeaters."""
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            instance, cell, source = self.drivers[net]
            if cell is not None and not cell.kind():
                return instance, cell
            net = source
        return None


def stopped(found):
    """The end of a message that names the cell a scan path meets, if any."""
    if not found:
        return ""
    instance, cell = found
    return (f", since its path meets {instance} ({cell.name}), which is neither a buffer nor an inverter "
            f"in the Liberty ({cell.describe()})")


def block_chains(args, modules, top, width, text):
    """The blocks' chains as seen from the level's ports, traced through the router's repeaters."""
    specs = {}
    for spec in args.block_chains:
        name, _, path = spec.partition("=")
        if not path:
            fail(f"--block-chains {spec} is not MODULE=FILE")
        if name not in modules:
            fail(f"block {name} of the chain lists is in no netlist")
        specs[name] = path
    placed = {cell for cell, _, _ in top.instances if cell in modules}
    for name in sorted(placed - set(specs)):
        fail(f"{args.level} holds instances of {name}, but no chain list of {name} is given")

    if not args.liberty:
        fail(f"the chains of {', '.join(sorted(specs))} are traced through the router's repeaters, "
             f"which needs the cells' Liberty (--liberty)")
    try:
        cells = read_cells(args.liberty)
    except (LibertyError, OSError, EOFError) as error:
        fail(f"the Liberty cannot be read: {error}")
    try:
        wiring = Connectivity(text, args.level, set(specs), cells)
    except NetlistError as error:
        fail(str(error))
    if wiring.unknown:
        names = sorted({cell for cell, _ in wiring.unknown})
        cell, instance = wiring.unknown[0]
        fail(f"{len(wiring.unknown)} instances of {len(names)} cell{'s' if len(names) > 1 else ''} of {args.level} "
             f"are in no Liberty file given, first {instance} ({cell})")

    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    chains = []
    summary = []
    counts = []
    for name, path in specs.items():
        listed = read_chains(path, args.max_length)
        block_width = scan_width(modules[name], name)
        check_ports(listed, block_width, name)
        block_flops = count_cells(modules, name, lambda cell, pins: "SI" in pins)
        if sum(chain["length"] for chain in listed) != block_flops:
            fail(f"the chain list of {name} holds {sum(chain['length'] for chain in listed)} flops "
                 f"and its netlist {block_flops} scan flops")
        instances = sorted((instance.strip() for cell, instance, _ in top.instances if cell == name),
                           key=natural)
        if not instances:
            fail(f"{args.level} holds no instance of {name}")

        # Port bit of the level behind each scan pin of each instance
        sources = {}
        inverting = []
        depths = []
        passed = set()
        for bit in range(width):
            for end, depth, inversions in wiring.reach(("scan_in", bit), lambda net: False, passed):
                if end[0] != "block":
                    continue
                pin = (end[1], end[2])
                if pin in sources:
                    fail(f"{end[1]} scan_in[{end[2]}] is reached from scan_in[{sources[pin]}] "
                         f"and scan_in[{bit}]")
                sources[pin] = bit
                depths.append(depth)
                if inversions % 2:
                    inverting.append(f"scan_in[{bit}] to {end[1]} scan_in[{end[2]}]")
        destinations = {}
        for instance in instances:
            for bit in range(block_width):
                if (instance, bit) not in sources:
                    net = wiring.block_inputs.get((instance, bit))
                    if net is None:
                        fail(f"{instance} scan_in[{bit}] is tied or unconnected")
                    fail(f"{instance} scan_in[{bit}] is reached from no scan_in bit of {args.level}"
                         + stopped(wiring.blocker(net)))
                net = wiring.block_outputs.get((instance, bit))
                if net is None:
                    fail(f"{instance} scan_out[{bit}] is not connected")
                found = wiring.reach(net, lambda current: current[0] == "scan_out", passed)
                ends = [end for end in found
                        if end[0][0] == "scan_out" and end[0][1] is not None and end[0][1] < width]
                if len(ends) != 1:
                    reached = ", ".join(f"scan_out[{end[0][1]}]" for end in ends) or "no port bit"
                    cells_met = [end[0][1:] for end in found if end[0][0] == "cell"]
                    fail(f"{instance} scan_out[{bit}] reaches {reached}, not one bit of scan_out"
                         + ("" if ends else stopped(cells_met[0] if cells_met else None)))
                destinations[(instance, bit)] = ends[0][0][1]
                depths.append(ends[0][1])
                if ends[0][2] % 2:
                    inverting.append(f"{instance} scan_out[{bit}] to scan_out[{ends[0][0][1]}]")
        if inverting:
            fail(f"{len(inverting)} scan paths through the router's repeaters invert, first {inverting[0]}")

        # The RTL puts bit i of instance k on bit width * k + i, and the netlist must agree.
        misplaced = []
        for position, instance in enumerate(instances):
            for side, found in (("in", sources), ("out", destinations)):
                for bit in range(block_width):
                    if found[(instance, bit)] != position * block_width + bit:
                        misplaced.append(f"{instance} scan_{side}[{bit}] is on scan_{side}[{found[(instance, bit)]}], "
                                         f"not scan_{side}[{position * block_width + bit}]")
        if misplaced:
            fail(f"{len(misplaced)} scan pins of {name} are not on the port bits of the RTL, "
                 f"first {misplaced[0]}")
        for instance in instances:
            for chain in listed:
                chains.append({"clock": chain["clock"], "length": chain["length"],
                               "in": ["scan_in", sources[(instance, chain["in"][1])]],
                               "out": ["scan_out", destinations[(instance, chain["out"][1])]],
                               "label": f"{name} {instance} chain {chain['index']}"})
        summary.append(f"{len(instances)} instances of {name} with {len(listed)} chains each, traced from "
                       f"the netlist's connections, bit i of instance k on bit {block_width} * k + i")
        summary.append(f"{len(depths)} scan pins of {name} connect to the ports through {min(depths)} to "
                       f"{max(depths)} buffers or inverters")
        kinds = [wiring.kinds[instance] for instance in passed]
        summary.append(f"these paths pass {kinds.count('buffer')} buffers and {kinds.count('inverter')} "
                       f"inverters, recognised by their function in the Liberty")
        counts.append((name, len(instances), block_flops))
    return chains, summary, counts


def prepare(args):
    design = json.loads(Path(args.design).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    own = read_chains(args.chains, args.max_length)
    try:
        modules = read_modules(args.netlist + args.block_netlist)
        top = modules.get(args.level)
        if top is None:
            fail(f"module {args.level} is not in {' '.join(args.netlist)}")
        flops = count_cells(modules, args.level, lambda cell, pins: "SI" in pins)
        non_inverting = count_cells(modules, args.level, lambda cell, pins: "SI" in pins and "QN" not in pins)
        unscanned = count_cells(modules, args.level,
                                lambda cell, pins: {"CLK", "D"} <= pins and "SI" not in pins)
    except NetlistError as error:
        fail(str(error))

    # ports
    ports = top.ports
    width = scan_width(top, args.level)
    for clock in clocks:
        if clock not in ports:
            fail(f"clock {clock} of the design description is not a port of {args.level}")

    chains = [dict(chain, label=f"{args.level} chain {chain['index']}") for chain in own]
    block_flops = []
    summary = []
    if args.block_chains:
        text = "".join(Path(path).read_text() for path in args.netlist)
        found, summary, block_flops = block_chains(args, modules, top, width, text)
        chains += found
    for number, chain in enumerate(chains):
        chain["index"] = number

    # The chain lists must cover every scan port once, and every scan flop of the netlists.
    check_ports(chains, width, args.level)
    if unscanned:
        fail(f"{unscanned} flip-flops or latches of {args.level} have no scan input")
    if non_inverting:
        fail(f"{non_inverting} scan flops have no QN output, and the inversion count assumes QN only")
    listed = sum(chain["length"] for chain in chains)
    if listed != flops:
        fail(f"the chain lists hold {listed} flops and the netlists {flops} scan flops")

    # bench inputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def array(key):
        return ", ".join(str(key(chain)) for chain in chains)

    sources = " and ".join([args.chains] + [spec.partition("=")[2] for spec in args.block_chains])
    package = [
        f"// Generated by checks/scan_flush.py from {sources}",
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int PORTS = {width};",
        f"  localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};",
        f"  localparam int LENGTH [CHAINS] = '{{{array(lambda chain: chain['length'])}}};",
        f"  localparam int IN_BIT [CHAINS] = '{{{array(lambda chain: chain['in'][1])}}};",
        f"  localparam int OUT_BIT [CHAINS] = '{{{array(lambda chain: chain['out'][1])}}};",
        "  // every flop shows QN alone, so a chain of odd length inverts",
        f"  localparam bit INVERTED [CHAINS] = '{{{array(lambda chain: chain['length'] % 2)}}};",
        "endpackage",
        "",
    ]
    (out / "scan_chains_pkg.sv").write_text("\n".join(package))

    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if name in clocks:
            value = "shift_clock"
        elif name == "scan_en":
            value = "scan_enable"
        elif name == "scan_in":
            value = "scan_data_in"
        elif name == "scan_out":
            value = "scan_data_out"
        elif direction == "input":
            value = f"{port_width}'b0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    wrapper = [
        f"// Generated by checks/scan_flush.py: {args.level} in shift, with every other input low",
        "module scan_dut (",
        "  input  logic shift_clock,",
        "  input  logic scan_enable,",
        f"  input  logic [{width - 1}:0] scan_data_in,",
        f"  output logic [{width - 1}:0] scan_data_out",
        ");",
        f"  {args.level} u_level (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        "",
    ]
    (out / "scan_dut.sv").write_text("\n".join(wrapper))

    files = args.model + args.block_netlist + args.netlist + [
        str(out / "scan_chains_pkg.sv"), str(out / "scan_dut.sv"), args.bench]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "chains.json").write_text(json.dumps(chains, indent=0))
    lengths = [chain["length"] for chain in chains]
    counted = f"{flops} scan flops in {args.level}"
    if block_flops:
        own_flops = flops - sum(count * each for _, count, each in block_flops)
        counted = f"{flops} scan flops ({own_flops} in {args.level}, " + ", ".join(
            f"{count} x {each} in {name}" for name, count, each in block_flops) + ")"
    print(f"scan flush: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {counted}")
    for line in summary:
        print(f"scan flush: {line}")


def judge(args):
    chains = json.loads((Path(args.out) / "chains.json").read_text())
    log = Path(args.log)
    if not log.exists():
        fail(f"{log} is missing")
    results = {}
    first_errors = {}
    verdict = None
    for line in log.read_text().splitlines():
        if not line.startswith("SCAN"):
            continue
        match = re.match(r"SCAN chain (\d+): (\d+) flops, (\d+) bits checked, (\d+) wrong$", line)
        error = re.match(r"SCAN ERROR chain (\d+): (.*)$", line)
        if match:
            index, length, checked, wrong = map(int, match.groups())
            results[index] = (length, checked, wrong)
        elif error:
            first_errors.setdefault(int(error.group(1)), error.group(2))
        elif line in ("SCAN PASS", "SCAN FAIL"):
            verdict = line
        else:
            fail(f"line not understood in {log}: {line}")

    # Failing chains, by instance and port bits
    problems = []
    for chain in chains:
        result = results.get(chain["index"])
        name = (f"chain {chain['index']} ({chain['label']}, scan_in[{chain['in'][1]}] "
                f"to scan_out[{chain['out'][1]}])")
        if result is None:
            problems.append(f"{name} has no result")
        elif result[0] != chain["length"] or result[1] == 0:
            problems.append(f"{name}: {result[0]} flops, {result[1]} bits checked, {result[2]} wrong")
        elif result[2] != 0:
            first = first_errors.get(chain["index"], "no error line")
            problems.append(f"{name}: {result[2]} of {result[1]} bits wrong ({first})")
    failed = len(problems)
    if args.status != 0:
        problems.append(f"the simulation ended with status {args.status}")
    if verdict != "SCAN PASS":
        problems.append(f"the bench ended with {verdict or 'no verdict'}")
    lengths = [chain["length"] for chain in chains]
    print(f"scan flush: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"each flushed with its pattern")
    print(f"scan flush: {len(chains) - failed} passed, {failed} failed")
    shown = 12
    for problem in problems[:shown]:
        print(f"scan flush: {problem}")
    if len(problems) > shown:
        print(f"scan flush: and {len(problems) - shown} more")
    if problems:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--design", required=True, help="design description with the level's clocks")
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--block-netlist", action="append", default=[])
    setup.add_argument("--chains", required=True, help="chain list of the level's own flops")
    setup.add_argument("--block-chains", action="append", default=[], metavar="MODULE=FILE",
                       help="chain list of a block, with its own scan ports")
    setup.add_argument("--max-length", type=int, required=True)
    setup.add_argument("--liberty", action="append", default=[],
                       help="Liberty file of the level's cells, needed with --block-chains")
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--bench", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()

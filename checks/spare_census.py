#!/usr/bin/env python3
"""Spare cells of a layout by island, kind and master, and the spare flops' clock nets.

Each spare's cell must be of its kind (KIND_MASTER), and a changed layout must keep the
frozen one's spares by island, kind, cell and clock net."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KINDS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "ao22", "aoi22", "oai21", "xor2", "xnor2",
         "hold2", "hold3", "tielo", "tiehi", "flop")
# kind to the kit cell's name, as the flow's spare list makes them (any drive strength)
KIND_MASTER = {"inv": "INVx", "buf": "BUFx", "nand2": "NAND2x", "nor2": "NOR2x", "and2": "AND2x",
               "or2": "OR2x", "ao22": "AO22x", "aoi22": "AOI22x", "oai21": "OAI21x", "xor2": "XOR2x",
               "xnor2": "XNOR2x", "hold2": "HB2x", "hold3": "HB3x", "tielo": "TIELOx", "tiehi": "TIEHIx",
               "flop": "SDF"}
SPARE = re.compile(rf"^spare_(\w+?)_({'|'.join(KINDS)})_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
VERILOG_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLOP_CLOCK_PIN = "CLK"


class CensusError(Exception):
    pass


def plain(name):
    """A name as DEF and Verilog both give it, without escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CensusError(f"{path} has no {name} section")
    return match.group(1)


class Census:
    def __init__(self, path):
        self.path = path
        self.spares = {}
        self.clocks = {}
        self.tie_nets = {}

    def islands(self):
        return sorted({island for island, _, _ in self.spares.values()})

    def counts(self):
        return Counter((island, kind) for island, kind, _ in self.spares.values())

    def masters(self):
        return Counter((island, kind, master) for island, kind, master in self.spares.values())


def read_def(path):
    text = Path(path).read_text()
    census = Census(path)
    bad_names = []
    for name, master in COMPONENT.findall(section(text, "COMPONENTS", path)):
        name = plain(name)
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            bad_names.append(name)
            continue
        census.spares[name] = (match.group(1), match.group(2), master)
    if bad_names:
        raise CensusError(f"{path}: {len(bad_names)} spare names follow no known kind, first {bad_names[0]}")

    # Connections stand before the first '+' of a net; routing points follow it.
    flops = {name for name, (_, kind, _) in census.spares.items() if kind == "flop"}
    ties = {name for name, (_, kind, _) in census.spares.items() if kind in ("tielo", "tiehi")}
    for statement in section(text, "NETS", path).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement[1:].split(" + ")[0].split(None, 1)
        if not head:
            continue
        net = plain(head[0])
        for instance, pin in CONNECTION.findall(head[1] if len(head) > 1 else ""):
            instance = plain(instance)
            if instance in flops and pin == FLOP_CLOCK_PIN:
                census.clocks[instance] = net
            if instance in ties:
                census.tie_nets[instance] = net
    return census


def read_netlist(path):
    """{spare name: (master, clock net)} of a Verilog netlist."""
    found = {}
    for master, name, body in VERILOG_INSTANCE.findall(Path(path).read_text()):
        name = plain(name)
        if name.startswith("spare_"):
            pins = {pin: plain(net) for pin, net in VERILOG_PIN.findall(body)}
            found[name] = (master, pins.get(FLOP_CLOCK_PIN))
    return found


def judge(census, netlist=None):
    """Problems of one layout: no spares, islands without their ties, flops without a clock."""
    problems = []
    if not census.spares:
        return [f"{census.path} holds no spare cells (no instance named spare_*)"]
    for island in census.islands():
        for kind, net in (("tielo", f"spare_{island}_tie_lo"), ("tiehi", f"spare_{island}_tie_hi")):
            tie = f"spare_{island}_{kind}_0"
            if tie not in census.spares:
                problems.append(f"island {island} has no {tie}")
            elif census.tie_nets.get(tie) != net:
                problems.append(f"{tie} drives {census.tie_nets.get(tie, 'no net')}, not {net}")
    for name, (_, kind, master) in sorted(census.spares.items()):
        if not master.startswith(KIND_MASTER[kind]):
            problems.append(f"spare {name} is of kind {kind} but is a {master}")
        if kind == "flop" and name not in census.clocks:
            problems.append(f"spare flop {name} ({master}) has no net on {FLOP_CLOCK_PIN}")
    if netlist is not None:
        cells = read_netlist(netlist)
        for name in sorted(census.spares.keys() - cells.keys()):
            problems.append(f"{name} is in the DEF but not in {netlist}")
        for name in sorted(cells.keys() - census.spares.keys()):
            problems.append(f"{name} is in {netlist} but not in the DEF")
        for name in sorted(census.spares.keys() & cells.keys()):
            master, clock = cells[name]
            if master != census.spares[name][2]:
                problems.append(f"{name} is a {census.spares[name][2]} in the DEF and a {master} in {netlist}")
            if name in census.clocks and clock != census.clocks[name]:
                problems.append(f"{name} is clocked by {census.clocks[name]} in the DEF and by {clock} in {netlist}")
    return problems


def report(census):
    lines = [f"spares of {census.path}: {len(census.spares)} cells in {len(census.islands())} islands",
             "island\tkind\tmaster\tcount"]
    for (island, kind, master), count in sorted(census.masters().items()):
        lines.append(f"{island}\t{kind}\t{master}\t{count}")
    lines.append("flop\tclock net")
    for name, net in sorted(census.clocks.items()):
        lines.append(f"{name}\t{net}")
    return lines


def compare(frozen, changed):
    problems = []
    before, after = frozen.counts(), changed.counts()
    for island, kind in sorted(before.keys() | after.keys()):
        if before[(island, kind)] != after[(island, kind)]:
            problems.append(f"island {island}, kind {kind}: {before[(island, kind)]} in the frozen layout, "
                            f"{after[(island, kind)]} in the changed one")
    for name in sorted(frozen.spares.keys() - changed.spares.keys()):
        problems.append(f"{name} is missing from the changed layout")
    for name in sorted(changed.spares.keys() - frozen.spares.keys()):
        problems.append(f"{name} is new in the changed layout")
    for name in sorted(frozen.spares.keys() & changed.spares.keys()):
        if frozen.spares[name][2] != changed.spares[name][2]:
            problems.append(f"{name} was a {frozen.spares[name][2]} and is a {changed.spares[name][2]}")
    for name in sorted(frozen.clocks.keys() & changed.clocks.keys()):
        if frozen.clocks[name] != changed.clocks[name]:
            problems.append(f"spare flop {name} was clocked by {frozen.clocks[name]} and is by {changed.clocks[name]}")
    return problems


def finish(lines, problems, out):
    lines += [f"problem\t{problem}" for problem in problems]
    lines.append("verdict\t" + ("FAIL" if problems else "PASS"))
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text("\n".join(lines) + "\n")
    for problem in problems[:20]:
        print(f"spare census: {problem}")
    if len(problems) > 20:
        print(f"spare census: and {len(problems) - 20} more problems")
    print("spare census: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("census", help="the spares of one layout")
    one.add_argument("def_file", metavar="DEF")
    one.add_argument("--netlist", help="the layout's Verilog netlist, which must hold the same spares")
    one.add_argument("--out")
    two = commands.add_parser("compare", help="the spares of a changed layout against the frozen one")
    two.add_argument("frozen", metavar="FROZEN_DEF")
    two.add_argument("changed", metavar="CHANGED_DEF")
    two.add_argument("--frozen-netlist")
    two.add_argument("--changed-netlist")
    two.add_argument("--out")
    args = parser.parse_args()

    try:
        if args.command == "census":
            census = read_def(args.def_file)
            lines = report(census)
            print("\n".join(lines[:1]))
            return finish(lines, judge(census, args.netlist), args.out)
        frozen, changed = read_def(args.frozen), read_def(args.changed)
        problems = [f"frozen: {problem}" for problem in judge(frozen, args.frozen_netlist)]
        problems += [f"changed: {problem}" for problem in judge(changed, args.changed_netlist)]
        if frozen.spares and changed.spares:
            problems += compare(frozen, changed)
        lines = report(frozen) + report(changed)
        print(lines[0])
        print(f"spares of {changed.path}: {len(changed.spares)} cells in {len(changed.islands())} islands")
        return finish(lines, problems, args.out)
    except (CensusError, OSError) as error:
        print(f"spare census: {error}")
        print("spare census: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Fan-in cones of the changed registers in the resynthesized netlist, as Tcl data for the ECO."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", re.M | re.S)
LEF_DIRECTION = re.compile(r"DIRECTION\s+(\w+)")
# Cones end at registers, clock gates, latches and memories.
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def fail(message):
    print(f"extract_cones: {message}")
    sys.exit(1)


def database_name(name):
    """A Verilog identifier as the layout database names the instance or net."""
    if name.startswith("\\"):
        name = name[1:].strip()
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        for master, body in LEF_MACRO.findall(Path(lef).read_text()):
            pins = {}
            for pin, pin_body in LEF_PIN.findall(body):
                match = LEF_DIRECTION.search(pin_body)
                if match:
                    pins[pin] = match.group(1).upper()
            directions[master] = pins
    return directions


def read_netlist(path, directions):
    text = Path(path).read_text()
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in NOT_CELLS:
            continue
        if master not in directions:
            fail(f"{path}: {name} is a {master}, which no LEF defines")
        pins = {}
        for pin, net in CONNECTION.findall(body):
            pins[pin] = net.strip()
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{path}: {master} has no pin {pin} in its LEF")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path}: no cell instances found")
    return ports, instances, drivers


def netlist_registers(instances):
    return sorted(name for name, (master, _) in instances.items() if BOUNDARY.match(master)
                  and not master.startswith(("ICG", "fakeram")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--frozen-netlist", required=True, help="synthesized netlist of the signed-off RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="changed register, as the RTL's synthesis names it")
    parser.add_argument("--out", required=True, help="Tcl file of cone data")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances, drivers = read_netlist(args.netlist, directions)
    registers = netlist_registers(instances)

    # Only a register that the signed-off netlist has and the changed one lacks may be
    # removed. Cells that the layout added, spare flops among them, are in neither.
    _, frozen_instances, _ = read_netlist(args.frozen_netlist, directions)
    frozen_registers = netlist_registers(frozen_instances)
    dead = sorted(set(frozen_registers) - set(registers))

    cells = []
    leaves = {}
    roots = []
    seen = set()
    for register in args.register:
        escaped = "\\" + register
        name = escaped if escaped in instances else register
        if name not in instances:
            fail(f"register {register} is not in {args.netlist}")
        master, pins = instances[name]
        if "D" not in pins:
            fail(f"register {register} ({master}) has no D pin")
        roots.append((database_name(name), pins["D"]))
        queue = deque([pins["D"]])
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"^\d+'[bh][01]$", net):
                leaves[net] = ("constant", net[-1], "")
                continue
            if net in ports:
                if ports[net] != "input":
                    fail(f"net {net} of the cone is an output port")
                leaves[net] = ("port", database_name("\\" + net + " ") if "[" in net else net, "")
                continue
            if net not in drivers:
                fail(f"net {net} of the cone has no driver")
            driver, pin = drivers[net]
            driver_master, driver_pins = instances[driver]
            if BOUNDARY.match(driver_master):
                leaves[net] = ("register", database_name(driver), pin)
                continue
            cells.append((driver, driver_master, driver_pins))
            for input_pin, input_net in driver_pins.items():
                if directions[driver_master][input_pin] == "INPUT":
                    queue.append(input_net)

    with open(args.out, "w") as stream:
        stream.write(f"# Generated by flow/eco/extract_cones.py from {args.netlist} and {args.frozen_netlist}\n")
        stream.write("set eco_roots {\n")
        for register, net in roots:
            stream.write(f"  {{{{{register}}} {{{net}}}}}\n")
        stream.write("}\nset eco_cells {\n")
        for name, master, pins in cells:
            connections = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in sorted(pins.items()))
            stream.write(f"  {{{{{database_name(name)}}} {master} {{{connections}}}}}\n")
        stream.write("}\nset eco_leaves {\n")
        for net, (kind, reference, pin) in sorted(leaves.items()):
            stream.write(f"  {{{{{net}}} {kind} {{{reference}}} {{{pin}}}}}\n")
        stream.write("}\nset eco_registers {\n")
        for name in registers:
            stream.write(f"  {{{database_name(name)}}}\n")
        stream.write("}\nset eco_dead_registers {\n")
        for name in dead:
            stream.write(f"  {{{database_name(name)}}}\n")
        stream.write("}\n")
    print(f"extract_cones: {len(roots)} registers, {len(cells)} cells in their cones, "
          f"{len(leaves)} leaves, {len(registers)} registers in the netlist, "
          f"{len(dead)} of the frozen netlist's {len(frozen_registers)} not in it")


if __name__ == "__main__":
    main()

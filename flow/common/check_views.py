#!/usr/bin/env python3
"""Compare a level's abstract LEF and Liberty views with its routed DEF and netlist."""

import argparse
import gzip
import re
import sys

ORIENT_SIGNS = {"N": (1, 1), "FN": (-1, 1), "S": (-1, -1), "FS": (1, -1)}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_def(path):
    """Die box, pins {name: (direction, use, {(layer, box)})} and the layers that wires use."""
    pins = {}
    layers = set()
    die = None
    units = 1000
    section = None
    current = None
    origin = None
    shapes = []
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(number / units for number in numbers[:4])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                    pins[current] = (direction, use, set())
                    shapes = []
                for at, word in enumerate(words):
                    if word == "LAYER":
                        numbers = [int(item) for item in words[at + 2:] if re.fullmatch(r"-?\d+", item)]
                        shapes.append((words[at + 1], numbers[:4]))
                    elif word in ("PLACED", "FIXED"):
                        x, y = int(words[at + 2]), int(words[at + 3])
                        sign_x, sign_y = ORIENT_SIGNS.get(words[at + 5], (1, 1))
                        for layer, (x1, y1, x2, y2) in shapes:
                            xs = sorted((x + sign_x * x1, x + sign_x * x2))
                            ys = sorted((y + sign_y * y1, y + sign_y * y2))
                            box = tuple(round(value / units, 4) for value in (xs[0], ys[0], xs[1], ys[1]))
                            pins[current][2].add((layer, box))
                        shapes = []
            elif section in ("NETS", "SPECIALNETS"):
                for at, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layers.add(words[at + 1])
    return die, pins, layers


def read_lef(path, design):
    """Size, pins {name: (direction, use, {(layer, box)})} and obstructions {layer: [box]}."""
    size = None
    pins = {}
    obstructions = {}
    macro = None
    pin = None
    in_obs = False
    layer = None
    with open_text(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = [None, "SIGNAL", set()]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value), 4) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin][2].add((layer, box))
    return size, {name: tuple(value) for name, value in pins.items()}, obstructions


def read_ports(path, design):
    """Bit-level ports of the design's module: {name: direction}."""
    ports = {}
    with open_text(path) as stream:
        text = stream.read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(design), text, re.M)
    if not start:
        raise SystemExit(f"check_views: no module {design} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for kind, high, low, names in re.findall(pattern, body, re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    return ports


def read_liberty(path, design):
    """Cells, and for the design's cell its pins {name: {direction, timing types, related pins}}."""
    with open_text(path) as stream:
        text = stream.read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    pins = {}
    pin = None
    depth = 0
    pin_depth = None
    bus_direction = None
    bus_depth = None
    for line in text.splitlines():
        group = re.match(r'\s*(pin|bus|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if group and group.group(1) == "pin":
            pin = group.group(2)
            pin_depth = depth
            pins[pin] = {"direction": None, "types": set(), "related": set(), "bus_direction": bus_direction}
        elif group and group.group(1) == "bus":
            bus_depth = depth
            bus_direction = None
        if pin:
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if direction:
                pins[pin]["direction"] = direction.group(1)
            kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if kind:
                pins[pin]["types"].add(kind.group(1))
            related = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if related:
                pins[pin]["related"].add(related.group(1).strip())
        elif bus_depth is not None:
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if direction:
                bus_direction = direction.group(1)
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if bus_depth is not None and depth <= bus_depth:
            bus_depth = None
            bus_direction = None
    return cells, pins


def clock_tree_paths(path, clock, slews):
    """{(kind, slew): rising delay} of a clock pin's min and max clock tree paths."""
    with open_text(path) as stream:
        text = stream.read()
    block = re.search(r'pin\(\s*"?%s"?\s*\)\s*\{(.*?)\bpin\(' % re.escape(clock), text, re.S)
    found = {}
    if not block:
        return found
    pattern = r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(\s*\"([^\"]+)\"\s*\)"
    for kind, template, values in re.findall(pattern, block.group(1)):
        axis = re.search(r"lu_table_template\(%s\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)" % re.escape(template), text)
        if not axis:
            continue
        index = [float(value) for value in axis.group(1).split(",")]
        table = [float(value) for value in values.split(",")]
        for slew in slews:
            at = max(0, min(len(index) - 2, sum(1 for value in index if value <= slew) - 1))
            x0, x1, y0, y1 = index[at], index[at + 1], table[at], table[at + 1]
            found[(kind, slew)] = y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    errors = []
    warnings = []
    lines = []

    die, def_pins, wire_layers = read_def(args.def_file)
    size, lef_pins, obstructions = read_lef(args.lef, args.design)
    ports = read_ports(args.netlist, args.design)
    lines.append(f"def pins {len(def_pins)}, lef pins {len(lef_pins)}, netlist ports {len(ports)}")

    # outline
    if size is None:
        errors.append(f"{args.lef}: no MACRO {args.design} with a SIZE")
    elif die is None or abs(size[0] - (die[2] - die[0])) > 1e-3 or abs(size[1] - (die[3] - die[1])) > 1e-3:
        errors.append(f"{args.lef}: SIZE {size} differs from the DEF's die {die}")

    # signal pins, shapes and edges
    supplies = {name for name, (_, use, _) in def_pins.items() if use in ("POWER", "GROUND")}
    for name, (direction, use, shapes) in sorted(def_pins.items()):
        if name in supplies:
            continue
        if name not in lef_pins:
            errors.append(f"pin {name} of the DEF is missing in the LEF")
            continue
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if lef_direction is None:
            errors.append(f"pin {name} has no direction in the LEF")
        elif lef_direction != direction:
            errors.append(f"pin {name} is {lef_direction} in the LEF and {direction} in the DEF")
        if lef_shapes != shapes:
            errors.append(f"pin {name} has other shapes in the LEF than in the DEF")
        for layer, (x1, y1, x2, y2) in shapes:
            if die and not (x1 <= die[0] or y1 <= die[1] or x2 >= die[2] or y2 >= die[3]):
                errors.append(f"pin {name} on {layer} does not reach the die's edge")
    for name in sorted(set(lef_pins) - set(def_pins)):
        errors.append(f"pin {name} of the LEF is not in the DEF")

    # supply pins
    for use in ("POWER", "GROUND"):
        nets = [name for name in supplies if def_pins[name][1] == use]
        if not nets:
            errors.append(f"the DEF has no {use.lower()} pin")
        for name in nets:
            if name not in lef_pins:
                errors.append(f"supply pin {name} is missing in the LEF")
                continue
            lef_use, lef_shapes = lef_pins[name][1], lef_pins[name][2]
            layers = {layer for layer, _ in lef_shapes}
            if lef_use != use:
                errors.append(f"supply pin {name} is USE {lef_use} in the LEF")
            if layers != {args.supply_layer}:
                errors.append(f"supply pin {name} has shapes on {sorted(layers)}, not on {args.supply_layer} alone")
            lines.append(f"supply pin {name}: {len(lef_shapes)} shapes on {sorted(layers)}")

    # a full obstruction on every layer with wires
    full = (0.0, 0.0, size[0], size[1]) if size else None
    for layer in sorted(wire_layers):
        boxes = obstructions.get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and full and box[2] >= full[2] and box[3] >= full[3]
                   for box in boxes):
            errors.append(f"layer {layer} carries wires but has no obstruction over the whole block")
    lines.append(f"wire layers {' '.join(sorted(wire_layers))}")
    lines.append(f"obstructed layers {' '.join(sorted(obstructions))}")

    # timing views
    for path in args.liberty:
        cells, pins = read_liberty(path, args.design)
        if cells != [args.design]:
            errors.append(f"{path}: cells {cells}, not {args.design} alone")
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing:
            errors.append(f"{path}: {len(missing)} ports without a pin, the first {missing[0]}")
        if extra:
            errors.append(f"{path}: {len(extra)} pins that are no ports, the first {extra[0]}")
        no_direction = sorted(name for name, pin in pins.items() if not (pin["direction"] or pin["bus_direction"]))
        if no_direction:
            errors.append(f"{path}: {len(no_direction)} pins without a direction, the first {no_direction[0]}")
        for name, pin in pins.items():
            direction = pin["direction"] or pin["bus_direction"]
            if name in ports and direction and direction != ports[name]:
                errors.append(f"{path}: pin {name} is {direction}, the netlist's port {ports[name]}")
        for clock in args.clock:
            types = pins.get(clock, {}).get("types", set())
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in types:
                    errors.append(f"{path}: clock {clock} has no {kind}")
            delays = clock_tree_paths(path, clock, (0.0, 20.0))
            for slew in (0.0, 20.0):
                if ("min", slew) in delays and ("max", slew) in delays:
                    lines.append(f"{path}: {clock} rising, input transition {slew:.0f} ps, clock tree path "
                                 f"min {delays[('min', slew)]:.1f} ps, max {delays[('max', slew)]:.1f} ps")
                else:
                    errors.append(f"{path}: clock {clock}'s clock tree paths could not be read")

        # arcs: inputs without a check and no path to an output, outputs without an arc
        checked = set()
        launched = set()
        for name, pin in pins.items():
            if pin["types"] & {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}:
                checked.add(name)
            if pin["types"] - {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}:
                launched.update(pin["related"])
        no_arc_in = sorted(name for name, pin in pins.items()
                           if ports.get(name) == "input" and name not in args.clock
                           and name not in checked and name not in launched)
        no_arc_out = sorted(name for name, pin in pins.items() if ports.get(name) == "output"
                            and not (pin["types"] - {"min_pulse_width", "minimum_period"}))
        for label, names in (("inputs without a check or an arc", no_arc_in),
                             ("outputs without an arc", no_arc_out)):
            if names:
                warnings.append(f"{path}: {len(names)} {label}: {' '.join(names)}")
        lines.append(f"{path}: {len(pins)} pins, {len(checked)} with checks")

    with open(args.out, "w") as report:
        for line in lines:
            report.write(line + "\n")
        for line in warnings:
            report.write("warning: " + line + "\n")
        for line in errors:
            report.write("error: " + line + "\n")
        report.write(f"{'FAIL' if errors else 'PASS'} {args.design}: {len(errors)} errors, {len(warnings)} warnings\n")
    for kind, found in (("warning", warnings), ("error", errors)):
        for line in found:
            print(f"{kind}: {line[:160]}" + (" ..." if len(line) > 160 else ""))
    print(f"check_views {args.design}: {'FAIL' if errors else 'PASS'}, {len(errors)} errors, {len(warnings)} warnings")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

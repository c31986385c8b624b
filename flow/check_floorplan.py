"""Holds the slice layout and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# floorplan and scan targets
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
SCAN_CHAIN_LIMIT = 300
TOP_LAYER = "M6"
SRAM_MASTER = "fakeram_256x64"
SRAM_ORDER = ["FN", "N", "FN", "N"]  # MY, R0, MY, R0 from west to east
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
TAP_CLASSES = {"CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "CORE ENDCAP"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def statements(text):
    """Splits DEF text into statements of tokens, ended by ';' or by an END line."""
    statement = []
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "END" and not line.rstrip().endswith(";"):
            if statement:
                yield statement
                statement = []
            yield words
            continue
        for word in words:
            if word == ";":
                yield statement
                statement = []
            elif word.endswith(";"):
                statement.append(word[:-1])
                yield statement
                statement = []
            else:
                statement.append(word)
    if statement:
        yield statement


def read_lefs(paths):
    layers = []
    masters = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        master = None
        pin = None
        layer = None
        for line in lines:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif words[0] == "MACRO":
                master = {"name": words[1], "class": "", "pins": {}}
                masters[words[1]] = master
                layer = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                master["width"] = float(words[1])
                master["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in master["pins"]:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == master["name"]:
                master = None
    return layers, masters


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    section = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = float(statement[3])
            elif head == "DIEAREA":
                numbers = [float(t) for t in statement if re.match(r"^-?\d+(\.\d+)?$", t)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                x, y = float(statement[3]), float(statement[4])
                count_x, count_y = int(statement[7]), int(statement[9])
                step_x, step_y = float(statement[11]), float(statement[12])
                design["rows"].append((x, y, count_x, count_y, step_x, step_y))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                continue
        if section is None:
            continue
        if head == "END" and statement[1:2] == [section]:
            section = None
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            name, master = statement[1], statement[2]
            entry = {"master": master, "status": None}
            for index, token in enumerate(statement):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = token
                    entry["x"], entry["y"] = float(statement[index + 2]), float(statement[index + 3])
                    entry["orient"] = statement[index + 5]
            design["components"][name] = entry
        elif section == "PINS":
            name = statement[1]
            entry = {"direction": "", "use": "SIGNAL", "shapes": [], "net": None}
            pending = []
            for index, token in enumerate(statement):
                if token == "NET":
                    entry["net"] = statement[index + 1]
                elif token == "DIRECTION":
                    entry["direction"] = statement[index + 1]
                elif token == "USE":
                    entry["use"] = statement[index + 1]
                elif token == "LAYER":
                    numbers = statement[index + 2:index + 10]
                    pending.append((statement[index + 1], float(numbers[1]), float(numbers[2]),
                                    float(numbers[5]), float(numbers[6])))
                elif token in ("PLACED", "FIXED", "COVER"):
                    x, y = float(statement[index + 2]), float(statement[index + 3])
                    orient = statement[index + 5]
                    for layer, x0, y0, x1, y1 in pending:
                        ax, ay = transform(orient, x0, y0)
                        bx, by = transform(orient, x1, y1)
                        entry["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                    pending = []
            design["pins"][name] = entry
        elif section == "NETS":
            name = statement[1]
            connections = []
            index = 2
            while index < len(statement):
                if statement[index] == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                    connections.append((statement[index + 1], statement[index + 2]))
                    index += 4
                else:
                    if statement[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                        design["wire_layers"].add(statement[index + 1])
                    index += 1
            design["nets"][name] = connections
        elif section == "SPECIALNETS":
            for index, token in enumerate(statement):
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    design["special_layers"].add(statement[index + 1])
    return design


def union_area(boxes):
    """Area of a union of boxes (x0, y0, x1, y1)."""
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        reach = None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, master, dbu):
    width = master["width"] * dbu
    height = master["height"] * dbu
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_boxes(design, height):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        boxes.append((x, y, x + count_x * max(step_x, 1), y + max(count_y * step_y, height)))
    return boxes


def check_utilization(design, masters, halo, failures):
    dbu = design["dbu"]
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE" and "height" in m) * dbu
    rows = row_boxes(design, row_height)
    core = (min(b[0] for b in rows), min(b[1] for b in rows), max(b[2] for b in rows), max(b[3] for b in rows))
    cell_area = 0.0
    blocked = []
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            box = component_box(component, master, dbu)
            grown = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                     min(core[2], box[2] + halo), min(core[3], box[3] + halo))
            blocked.append(grown)
        elif master["class"] not in TAP_CLASSES:
            cell_area += master["width"] * master["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    free_area = core_area - union_area(blocked) / dbu ** 2
    utilization = 100.0 * cell_area / free_area
    failures.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                   f"starting utilization {utilization:.2f}% is not {UTILIZATION_PCT:.0f}% "
                   f"(within {UTILIZATION_TOLERANCE_PCT}%)")
    return core, cell_area, free_area, utilization


def check_srams(design, masters, core, halo, channel, failures):
    dbu = design["dbu"]
    master = masters[SRAM_MASTER]
    signal_x = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"] for x in rect[0::2]]
    pins_west = max(signal_x) < 0.5
    failures.check(pins_west, f"{SRAM_MASTER} signal pins are not all on its west edge in the LEF")
    srams = sorted((c for c in design["components"].items() if c[1]["master"] == SRAM_MASTER),
                   key=lambda item: item[1]["x"])
    if not failures.check(len(srams) == len(SRAM_ORDER), f"{len(srams)} SRAMs where the slice has {len(SRAM_ORDER)}"):
        return [], []
    boxes = []
    for (name, component), orient in zip(srams, SRAM_ORDER):
        failures.check(component["status"] in ("FIXED", "FIRM"), f"SRAM {name} is not fixed")
        failures.check(component["orient"] == orient,
                       f"SRAM {name} is {component['orient']}, the floorplan wants {orient} at its place")
        box = component_box(component, master, dbu)
        boxes.append(box)
        failures.check(box[1] - core[1] <= 0.1 * dbu, f"SRAM {name} is not on the south edge of the core")
    channels = []
    for first in (0, 2):
        west, east = boxes[first], boxes[first + 1]
        pin_edges_face = (srams[first][1]["orient"] == "FN" and srams[first + 1][1]["orient"] == "N" and pins_west)
        width = (east[0] - west[2]) / dbu
        channels.append(width)
        failures.check(pin_edges_face, f"SRAMs {srams[first][0]} and {srams[first + 1][0]} do not face their channel")
        failures.check(abs(width - channel) < 0.06,
                       f"channel between {srams[first][0]} and {srams[first + 1][0]} is {width:.3f} um, "
                       f"the settings give {channel}")
    failures.check(boxes[1][2] <= boxes[2][0], "the two SRAM pairs overlap")
    for box in boxes:
        failures.check(box[0] >= design["die"][0] and box[2] <= design["die"][2] and box[3] <= design["die"][3],
                       "an SRAM lies outside the die")

    # keep-outs
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes]
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE" and "height" in m) * dbu
    for row in row_boxes(design, row_height):
        shrunk = (row[0] + 1, row[1] + 1, row[2] - 1, row[3] - 1)
        for keepout in keepouts:
            failures.check(not overlaps(shrunk, keepout), f"a row at y {row[1] / dbu:.3f} um enters an SRAM halo")
    intruders = 0
    for name, component in design["components"].items():
        cell = masters[component["master"]]
        if cell["class"].startswith("BLOCK") or component["status"] is None:
            continue
        box = component_box(component, cell, dbu)
        shrunk = (box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1)
        if any(overlaps(shrunk, keepout) for keepout in keepouts):
            intruders += 1
    failures.check(intruders == 0, f"{intruders} cells lie inside SRAM halos")
    return [(name, component["orient"], [b / dbu for b in box]) for (name, component), box in zip(srams, boxes)], channels


def check_pins(design, layers, top_layer, failures):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    dbu = design["dbu"]
    spans = defaultdict(lambda: [float("inf"), float("-inf")])
    clock_x = None
    top_index = layers.index(top_layer)
    for name, pin in design["pins"].items():
        if not failures.check(pin["shapes"], f"pin {name} is not placed"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            failures.check(layer in layers and layers.index(layer) <= top_index, f"pin {name} is on {layer}")
        if pin["use"] in ("POWER", "GROUND"):
            failures.check(all(shape[0] == top_layer for shape in pin["shapes"]),
                           f"supply pin {name} has shapes off {top_layer}")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        center = (x0 + x1) / 2
        failures.check(abs(y1 - die[3]) < 1, f"pin {name} is not on the north edge")
        if name == CLOCK_PORT:
            clock_x = center / dbu
            continue
        if pin["direction"] == "INPUT":
            failures.check(center < middle, f"input {name} is on the east half")
        elif pin["direction"] == "OUTPUT":
            failures.check(center > middle, f"output {name} is on the west half")
        else:
            failures.check(False, f"pin {name} is {pin['direction']}")
        span = spans[pin["direction"]]
        span[0] = min(span[0], x0 / dbu)
        span[1] = max(span[1], x1 / dbu)
    return dict(spans), clock_x


def check_layers(design, layers, top_layer, failures):
    top_index = layers.index(top_layer)
    for layer in design["special_layers"] | design["wire_layers"]:
        failures.check(layer in layers and layers.index(layer) <= top_index, f"wiring on {layer}, above {top_layer}")


def check_scan(design, masters, limit, failures):
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters[components[owner]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def is_repeater(owner):
        return re.match(r"^(BUF|HB)", components[owner]["master"]) is not None

    def is_inverter(owner):
        return components[owner]["master"].startswith("INV")

    def output_of(owner):
        master = masters[components[owner]["master"]]
        return next(name for name, pin in master["pins"].items() if pin["direction"] == "OUTPUT")

    def scan_successors(net):
        found = []
        for owner, pin in loads[net]:
            if owner == "PIN":
                if re.match(r"^scan_out(\[\d+\])?$", pin):
                    found.append(("PIN", pin))
            elif components[owner]["master"].startswith("SDFH") and pin == "SI":
                found.append((owner, pin))
            elif is_repeater(owner) or is_inverter(owner):
                next_net = pin_net.get((owner, output_of(owner)))
                if next_net:
                    found.extend(scan_successors(next_net))
        return found

    def source_port(net, through_gates):
        seen = 0
        while net in drivers and seen < 100:
            owner, pin = drivers[net]
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if through_gates and master.startswith("ICG") and pin == "GCLK":
                net = pin_net.get((owner, "CLK"))
            elif is_repeater(owner) or is_inverter(owner) or master.startswith("CKINV"):
                net = pin_net.get((owner, "A"))
            else:
                return f"{owner}/{pin}"
            seen += 1
        return None

    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    failures.check(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    failures.check(flops, "no scan flops")

    for name in sorted(flops):
        net = pin_net.get((name, "SE"))
        failures.check(net and source_port(net, False) == SCAN_ENABLE_PORT,
                       f"scan enable of {name} does not come from {SCAN_ENABLE_PORT}")

    chains = []
    visited = set()
    scan_inputs = sorted((p for p in design["pins"] if re.match(r"^scan_in(\[\d+\])?$", p)),
                         key=lambda p: int(re.sub(r"\D", "", p) or 0))
    for port in scan_inputs:
        net = design["pins"][port]["net"]
        members = []
        end = None
        while True:
            successors = scan_successors(net) if net else []
            if len(successors) != 1:
                failures.check(False, f"chain from {port} branches or stops after {len(members)} flops: {successors[:3]}")
                break
            owner, pin = successors[0]
            if owner == "PIN":
                end = pin
                break
            if owner in visited:
                failures.check(False, f"chain from {port} runs into {owner} a second time")
                break
            visited.add(owner)
            members.append(owner)
            net = pin_net.get((owner, "QN"))
        clocks = {source_port(pin_net.get((flop, "CLK")), True) for flop in members}
        chains.append((port, end, len(members), clocks))
        if end is not None:
            failures.check(end == port.replace("scan_in", "scan_out"), f"chain from {port} ends on {end}")
        failures.check(len(members) <= limit, f"chain from {port} holds {len(members)} flops, over {limit}")
        failures.check(len(clocks) == 1 and None not in clocks, f"chain from {port} mixes clocks {sorted(map(str, clocks))}")
    missing = flops - visited
    failures.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the slice's layout settings (make syntax)")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    args = parser.parse_args()

    failures = Failures()
    settings = read_settings(args.settings)
    layers, masters = read_lefs(args.lef)

    # settings
    for key in ("CORE_UTILIZATION", "SRAM_HALO", "SRAM_CHANNEL", "SCAN_MAX_LENGTH", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        failures.check(key in settings, f"settings lack {key}")
    if failures.items:
        report(failures, [])
    failures.check(float(settings["CORE_UTILIZATION"]) == UTILIZATION_PCT,
                   f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, the target is {UTILIZATION_PCT:.0f}")
    failures.check(int(settings["SCAN_MAX_LENGTH"]) <= SCAN_CHAIN_LIMIT,
                   f"SCAN_MAX_LENGTH is {settings['SCAN_MAX_LENGTH']}, over {SCAN_CHAIN_LIMIT}")
    failures.check(settings["MAX_ROUTING_LAYER"] == TOP_LAYER,
                   f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, the slice routes up to {TOP_LAYER}")
    failures.check(settings["MIN_ROUTING_LAYER"] in layers
                   and layers.index(settings["MIN_ROUTING_LAYER"]) <= layers.index(TOP_LAYER),
                   f"MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']} is not a layer up to {TOP_LAYER}")
    halo_um = float(settings["SRAM_HALO"])
    failures.check(halo_um > 0, "SRAM_HALO is not above 0")

    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    dbu = placed["dbu"]
    halo = halo_um * dbu
    channel = float(settings["SRAM_CHANNEL"])

    core, cell_area, free_area, utilization = check_utilization(floorplan, masters, halo, failures)
    srams, channels = check_srams(placed, masters, core, halo, channel, failures)
    spans, clock_x = check_pins(placed, layers, TOP_LAYER, failures)
    check_layers(placed, layers, TOP_LAYER, failures)
    chains = check_scan(placed, masters, min(SCAN_CHAIN_LIMIT, int(settings["SCAN_MAX_LENGTH"])), failures)

    die = [v / dbu for v in placed["die"]]
    lines = [
        f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core "
        f"{(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um",
        f"starting utilization {utilization:.2f}% ({cell_area:.1f} um2 of cells over {free_area:.1f} um2 free)",
        f"SRAM halo {halo_um} um, channels {', '.join(f'{c:.3f}' for c in channels)} um",
    ]
    lines += [f"SRAM {name} {orient} at ({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, {box[3]:.3f})" for name, orient, box in srams]
    lines += [f"{direction.lower()} pins on the north edge from x {low:.3f} to {high:.3f} um"
              for direction, (low, high) in sorted(spans.items())]
    if clock_x is not None:
        lines.append(f"clock pin at x {clock_x:.3f} um, die middle {(die[0] + die[2]) / 2:.3f} um")
    if chains:
        lengths = [length for _, _, length, _ in chains]
        lines.append(f"{len(chains)} scan chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} long")
    report(failures, lines)


def report(failures, lines):
    for line in lines:
        print(line)
    for item in failures.items[:40]:
        print(f"FAIL {item}")
    if len(failures.items) > 40:
        print(f"FAIL and {len(failures.items) - 40} more")
    print("floorplan check: " + ("FAILED" if failures.items else "passed"))
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Deliberately broken copies of check inputs, for the runs that must see each check fail."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path


def tie_scan_input(args):
    text = Path(args.source).read_text()
    broken, count = re.subn(r"\.SI\(\s*[^()\s]+\s*\)", ".SI(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"break copy: no scan input found in {args.source}")
    Path(args.out).write_text(broken)


def lengthen_chain(args):
    lines = Path(args.source).read_text().splitlines()
    for number, line in enumerate(lines):
        cells = line.split("\t")
        if number > 0 and len(cells) > 2 and cells[2].isdigit():
            cells[2] = str(args.length)
            lines[number] = "\t".join(cells)
            Path(args.out).write_text("\n".join(lines) + "\n")
            return
    sys.exit(f"break copy: no chain found in {args.source}")


def last_instance(text, source, block):
    instances = list(re.finditer(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(", text, re.M))
    if not instances:
        sys.exit(f"break copy: no instance of {block} in {source}")
    return instances[-1]


def block_scan_pin(source, block, port="scan_in"):
    # The connection of a scan pin of the last instance of the block, and its nets from bit 0 up
    text = Path(source).read_text()
    instance = last_instance(text, source, block)
    pin = re.compile(rf"\.{port}\(\s*(\{{[^{{}}]*\}})\s*\)").search(text, instance.end())
    if not pin or pin.end() > text.find(";", instance.end()):
        sys.exit(f"break copy: {instance.group(1)} has no {port} concatenation in {source}")
    nets = [net.strip() for net in pin.group(1).strip("{}").split(",")][::-1]
    if len(nets) < 2:
        sys.exit(f"break copy: {instance.group(1)} has fewer than two bits of {port} in {source}")
    return text, pin, nets


def write_scan_pin(args, text, pin, nets):
    Path(args.out).write_text(text[:pin.start(1)] + "{" + ", ".join(nets[::-1]) + "}" + text[pin.end(1):])


def tie_block_scan_input(args):
    text, pin, nets = block_scan_pin(args.source, args.block)
    nets[0] = "1'b0"
    write_scan_pin(args, text, pin, nets)


def cross_block_scan_inputs(args):
    text, pin, nets = block_scan_pin(args.source, args.block)
    nets[0], nets[1] = nets[1], nets[0]
    write_scan_pin(args, text, pin, nets)


def short_block_scan_bits(args):
    # Bits 0 and 1 of the pin are shorted by a second driver in the direction of the shift,
    # so bit 0 of scan_in hears two chain inputs and bit 0 of scan_out drives two chain outputs.
    text, pin, nets = block_scan_pin(args.source, args.block, args.pin)
    if any(re.match(r"\d*'", net) for net in nets[:2]):
        sys.exit(f"break copy: bit 0 or 1 of {args.pin} is tied in {args.source}")
    sink, driver = (nets[0], nets[1]) if args.pin == "scan_in" else (nets[1], nets[0])
    end = text.find(";", pin.end()) + 1
    Path(args.out).write_text(f"{text[:end]}\n  assign {sink} = {driver} ;{text[end:]}")


def enable_on_block_scan_input(args):
    # Bit 0 of scan_in moved to the net of the instance's own scan_en pin
    text, pin, nets = block_scan_pin(args.source, args.block)
    start = last_instance(text, args.source, args.block).end()
    enable = re.compile(r"\.scan_en\(\s*([^(){},\s]+)\s*\)").search(text, start)
    if not enable or enable.end() > text.find(";", start) or re.match(r"\d*'", enable.group(1)):
        sys.exit(f"break copy: the last {args.block} has no scan_en net in {args.source}")
    nets[0] = enable.group(1)
    write_scan_pin(args, text, pin, nets)


def without_connection(text, connection):
    # A pin connection taken out with one of the commas beside it
    after = re.compile(r"\s*,\s*").match(text, connection.end())
    if after:
        return text[:connection.start()] + text[after.end():]
    before = re.compile(r",\s*$").search(text, 0, connection.start())
    return text[:before.start() if before else connection.start()] + text[connection.end():]


def open_block_scan_output(args):
    # The scan_out connection of the last instance taken out, the way a netlist shows an open pin
    text, pin, _ = block_scan_pin(args.source, args.block, "scan_out")
    Path(args.out).write_text(without_connection(text, pin))


def scan_input_driver(source, block):
    # The cell that drives bit 0 of scan_in of the last instance, with its name, flavour and
    # connections as groups 1 to 4
    text, _, nets = block_scan_pin(source, block)
    output = rf"\.Y\(\s*{re.escape(nets[0])}\s*\)"
    driver = re.compile(rf"^\s*(\w+?)_ASAP7_75t_(\w+)(\s+[^\s(;]+\s*\()([^;]*?{output})", re.M).search(text)
    if not driver:
        sys.exit(f"break copy: no cell drives {nets[0]} in {source}")
    return text, nets[0], driver


def invert_block_scan_input(args):
    # The repeater that drives bit 0 of scan_in of the last instance becomes an inverter, or a
    # buffer if it was an inverter, so the path from the level's port inverts once.
    text, net, driver = scan_input_driver(args.source, args.block)
    cell, flavour = driver.group(1), driver.group(2)
    if re.match(r"(INV|CKINV)", cell):
        swapped = "BUFx2"
    elif re.match(r"(BUF|HB\d)", cell):
        swapped = "INVx2"
    else:
        sys.exit(f"break copy: {net} is driven by {cell}, not by a repeater, in {args.source}")
    Path(args.out).write_text(text[:driver.start(1)] + f"{swapped}_ASAP7_75t_{flavour}" + text[driver.start(3):])


def and_block_scan_input(args):
    # The buffer that drives bit 0 of scan_in of the last instance becomes an AND gate with its
    # second input tied high. The data still passes, but the cell is no buffer.
    text, net, driver = scan_input_driver(args.source, args.block)
    if not re.match(r"(BUF|HB\d)", driver.group(1)):
        sys.exit(f"break copy: {net} is driven by {driver.group(1)}, not by a buffer, in {args.source}")
    Path(args.out).write_text(text[:driver.start(1)] + f"AND2x2_ASAP7_75t_{driver.group(2)}" + driver.group(3)
                              + ".B(1'b1), " + text[driver.start(4):])


def liberty_cell(text, cell, path):
    # Start and end of a cell's group, the end just past its closing brace
    start = re.compile(rf"^[ \t]*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", re.M).search(text)
    if not start:
        sys.exit(f"break copy: no cell {cell} in {path}")
    depth = 0
    for brace in re.finditer(r"[{}]", text[start.end() - 1:]):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return start.start(), start.end() - 1 + brace.end()
    sys.exit(f"break copy: cell {cell} in {path} does not end")


def break_liberty(args):
    # The Liberty file that holds the cell driving bit 0 of scan_in of the last block instance
    # is copied with that cell changed, and the list of files to use is written beside it.
    _, net, driver = scan_input_driver(args.source, args.block)
    cell = f"{driver.group(1)}_ASAP7_75t_{driver.group(2)}"
    pattern = re.compile(rf"^[ \t]*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", re.M)
    texts = {}
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            texts[path] = stream.read()
    holders = [path for path, text in texts.items() if pattern.search(text)]
    if len(holders) != 1:
        sys.exit(f"break copy: {cell}, which drives {net}, is in {len(holders)} of the Liberty files")
    path = holders[0]
    text = texts[path]
    start, end = liberty_cell(text, cell, path)
    group = text[start:end]
    if args.change == "drop-cell":
        broken = text[:start] + text[end:]
    elif args.change == "cut":
        broken = text[:(start + end) // 2]
    else:
        function = re.compile(r"^([ \t]*function\s*:\s*)\"([^\"]*)\"\s*;[ \t]*\n", re.M).search(group)
        if not function:
            sys.exit(f"break copy: cell {cell} in {path} has no function")
        if args.change == "drop-function":
            group = group[:function.start()] + group[function.end():]
        else:
            group = group[:function.start(2)] + f"!({function.group(2)})" + group[function.end(2):]
        broken = text[:start] + group + text[end:]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copy = out / Path(path).name.removesuffix(".gz")
    copy.write_text(broken)
    files = [str(copy) if name == path else name for name in args.liberty]
    (out / "liberty.txt").write_text(" ".join(files) + "\n")
    print(f"break copy: {cell}, which drives {net}, with {args.change} in {copy}")


def drop_block_instances(args):
    text = Path(args.source).read_text()
    instances = list(re.finditer(rf"^[ \t]*{re.escape(args.block)}\s+\S+\s*\(", text, re.M))
    if not instances:
        sys.exit(f"break copy: no instance of {args.block} in {args.source}")
    for instance in reversed(instances):
        end = text.find(";", instance.end()) + 1
        if text[end:end + 1] == "\n":
            end += 1
        text = text[:instance.start()] + text[end:]
    Path(args.out).write_text(text)


def drop_flop_pin(args):
    # One pin of the first scan flop left out of its instance
    text = Path(args.source).read_text()
    scan_input = re.search(r"\.SI\(", text)
    if not scan_input:
        sys.exit(f"break copy: no scan flop in {args.source}")
    start = text.rfind(";", 0, scan_input.start()) + 1
    end = text.find(";", scan_input.start())
    connection = re.compile(rf"\.{args.pin}\(\s*[^()]*?\s*\)").search(text, start, end)
    if not connection:
        sys.exit(f"break copy: the first scan flop in {args.source} has no pin {args.pin}")
    Path(args.out).write_text(without_connection(text, connection))


def narrow_scan_output(args):
    # scan_out declared one bit narrower than scan_in
    text = Path(args.source).read_text()
    declaration = re.compile(r"^(\s*output\s+(?:wire\s+)?\[)(\d+)(:0\]\s*scan_out\s*;)", re.M).search(text)
    if not declaration or int(declaration.group(2)) < 1:
        sys.exit(f"break copy: no scan_out bus of two bits or more in {args.source}")
    Path(args.out).write_text(text[:declaration.start(2)] + str(int(declaration.group(2)) - 1)
                              + text[declaration.end(2):])


def float_block_scan_output(args):
    # Bit 0 of scan_out on a new net that goes nowhere
    text, pin, nets = block_scan_pin(args.source, args.block, "scan_out")
    if re.search(r"\bscan_out_open\b", text):
        sys.exit(f"break copy: {args.source} already holds a net scan_out_open")
    nets[0] = "scan_out_open"
    write_scan_pin(args, text, pin, nets)


def edit_chain(args):
    # One cell of the first chain, or of the header, set to another value
    lines = Path(args.source).read_text().splitlines()
    if len(lines) < 2:
        sys.exit(f"break copy: no chain found in {args.source}")
    header = lines[0].split("\t")
    if args.column not in header:
        sys.exit(f"break copy: {args.source} has no column {args.column}")
    number = 0 if args.header else 1
    cells = lines[number].split("\t")
    cells[header.index(args.column)] = args.value
    lines[number] = "\t".join(cells)
    Path(args.out).write_text("\n".join(lines) + "\n")


def empty_chain_list(args):
    lines = Path(args.source).read_text().splitlines()
    if not lines:
        sys.exit(f"break copy: {args.source} is empty")
    Path(args.out).write_text(lines[0] + "\n")


def shorten_chain(args):
    # The first chain loses one flop, so the list no longer adds up to the netlist.
    lines = Path(args.source).read_text().splitlines()
    for number, line in enumerate(lines):
        cells = line.split("\t")
        if number > 0 and len(cells) > 2 and cells[2].isdigit() and int(cells[2]) > 1:
            cells[2] = str(int(cells[2]) - 1)
            lines[number] = "\t".join(cells)
            Path(args.out).write_text("\n".join(lines) + "\n")
            return
    sys.exit(f"break copy: no chain of two flops or more in {args.source}")


def move_flop(args):
    # The first chain gains a flop and the second loses one, so the total stays right.
    lines = Path(args.source).read_text().splitlines()
    rows = [number for number, line in enumerate(lines)
            if number > 0 and len(line.split("\t")) > 2 and line.split("\t")[2].isdigit()]
    if len(rows) < 2:
        sys.exit(f"break copy: fewer than two chains in {args.source}")
    for number, change in zip(rows[:2], (1, -1)):
        cells = lines[number].split("\t")
        cells[2] = str(int(cells[2]) + change)
        lines[number] = "\t".join(cells)
    Path(args.out).write_text("\n".join(lines) + "\n")


def drop_line(args):
    lines = Path(args.source).read_text().splitlines(keepends=True)
    for number, line in enumerate(lines):
        if line.strip() == args.text:
            del lines[number]
            Path(args.out).write_text("".join(lines))
            return
    sys.exit(f"break copy: no line '{args.text}' in {args.source}")


def idle_from_workload(args):
    # The idle windows become the workload's, so idle shows full-load power.
    runs = Path(args.source).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = (runs / "workload.log").read_text()
    window = re.findall(r"^FIGURE workload_(from|to)_ns .*$", log, re.M)
    if len(window) != 2:
        sys.exit(f"break copy: no workload window in {runs / 'workload.log'}")
    for name in ("idle", "idle_after_loss"):
        log = re.sub(r"^FIGURE workload_(from|to)_ns (\S+)$",
                     rf"FIGURE workload_\1_ns \2\nFIGURE {name}_\1_ns \2", log, flags=re.M)
    (out / "idle.log").write_text(log)
    for name, target in (("idle.vcd", "workload.vcd"), ("workload.vcd", "workload.vcd"),
                         ("workload.log", "workload.log")):
        link = out / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(runs / target)


def open_gate(args):
    # The first clock gate of the first layout scope that has one opens for a single clock
    # inside the idle window: a pulse too short to move idle power, which only the test of
    # the clock gates can see.
    runs = Path(args.source).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    parts = json.loads((runs / "parts.json").read_text())
    gated = [part for part in parts if part.get("clock_gates")]
    if not gated:
        sys.exit(f"break copy: {runs / 'parts.json'} lists no clock gate")
    scope, net = gated[0]["scope"], gated[0]["clock_gates"][0][1].lstrip("\\").strip()
    log = (runs / "idle.log").read_text()
    window = dict(re.findall(r"^FIGURE idle_(from|to)_ns (\S+)$", log, re.M))
    if set(window) != {"from", "to"}:
        sys.exit(f"break copy: no idle window in {runs / 'idle.log'}")
    target_ps = (float(window["from"]) + float(window["to"])) * 500.0
    code = None
    stage = 0
    path = []
    with open(runs / "idle.vcd") as source, open(out / "idle.vcd", "w") as target:
        for line in source:
            if code is None:
                fields = line.split()
                if fields[:1] == ["$scope"]:
                    path.append(fields[2])
                elif fields[:1] == ["$upscope"]:
                    path.pop()
                elif fields[:1] == ["$var"] and "/".join(path) == scope and fields[4].lstrip("\\") == net:
                    code = fields[3]
                elif fields[:1] == ["$enddefinitions"]:
                    sys.exit(f"break copy: {runs / 'idle.vcd'} has no net {net} in {scope}")
            elif line.startswith("#"):
                if stage == 0 and float(line[1:]) >= target_ps:
                    stage = 1
                elif stage in (1, 2):
                    target.write(f"{'1' if stage == 1 else '0'}{code}\n")
                    stage += 1
            target.write(line)
    if stage != 3:
        sys.exit(f"break copy: {runs / 'idle.vcd'} ends before the middle of its idle window")
    (out / "idle.log").write_text(log)
    for name in ("workload.vcd", "workload.log"):
        link = out / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(runs / name)


def hide_nets(args):
    # The generated net names (_01234_) of the dump get another name, so most pins of the
    # layout find no signal while the ports and clock nets still do.
    runs = Path(args.source).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    definition = re.compile(r"^(\$var\s+\S+\s+\d+\s+\S+\s+)(_\w+)(.*)$")
    for run in ("idle", "workload"):
        hidden = 0
        with open(runs / f"{run}.vcd") as source, open(out / f"{run}.vcd", "w") as target:
            in_header = True
            for line in source:
                if in_header:
                    match = definition.match(line)
                    if match:
                        line = f"{match.group(1)}{match.group(2)}hidden{match.group(3)}\n"
                        hidden += 1
                    in_header = not line.startswith("$enddefinitions")
                target.write(line)
        if not hidden:
            sys.exit(f"break copy: no generated net name in {runs / f'{run}.vcd'}")
        (out / f"{run}.log").write_text((runs / f"{run}.log").read_text())


def revision_pair(text, source, bit):
    # The output nets of a revision bit's two ties, as written in the netlist
    nets = {}
    for kind, pin in (("high", "H"), ("low", "L")):
        match = re.search(rf"^\s*TIE\w+\s+\\u_registers\.u_revision\.g_bit\[{bit}\]\.u_{kind}\s*\(\s*\.{pin}\(\s*(\\\S+ |[^()\s]+)\s*\)",
                          text, re.M)
        if not match:
            sys.exit(f"break copy: no {kind} tie of revision bit {bit} in {source}")
        nets[kind] = match.group(1).strip()
    return nets


def swap_revision_tie(args):
    # The loads of bit 0 go from its driving tie to the opposite one
    text = Path(args.source).read_text()
    nets = revision_pair(text, args.source, 0)
    loads = list(re.finditer(rf"\.(?!H\(|L\()\w+\(\s*{re.escape(nets['high'])}\s*\)", text))
    if not loads:
        sys.exit(f"break copy: the high tie of revision bit 0 has no load in {args.source}")
    for match in reversed(loads):
        pin = match.group(0).split("(")[0]
        text = text[:match.start()] + f"{pin}({nets['low']})" + text[match.end():]
    Path(args.out).write_text(text)


def drop_revision_tie(args):
    # The unloaded tie of bit 1 is removed
    text = Path(args.source).read_text()
    broken, count = re.subn(r"^\s*TIE\w+\s+\\u_registers\.u_revision\.g_bit\[1\]\.u_high\s*\([^;]*;\n", "",
                            text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"break copy: no high tie of revision bit 1 in {args.source}")
    Path(args.out).write_text(broken)


# DEF copies for the spare census
# A copy of a layout without spares gets a small island of them (the name shape of the
# spare cells, a flop on the clock net of the layout's first scan flop), so that the census
# has a good input to break.
SPARE_ISLAND = "trial"
SPARE_CELLS = (("tielo_0", "TIELOx1_ASAP7_75t_R"), ("tiehi_0", "TIEHIx1_ASAP7_75t_R"),
               ("inv_0", "INVx1_ASAP7_75t_R"), ("nand2_0", "NAND2x1_ASAP7_75t_R"),
               ("nand2_1", "NAND2x1_ASAP7_75t_R"), ("ao22_0", "AO22x1_ASAP7_75t_R"),
               ("flop_0", "SDFHx1_ASAP7_75t_L"), ("flop_1", "SDFHx1_ASAP7_75t_L"))


def def_sections(text, source):
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\b", text, re.M | re.S)
        if not match:
            sys.exit(f"break copy: no {name} section in {source}")
        sections[name] = match
    return sections


def add_spares(args):
    text = Path(args.source).read_text()
    if re.search(r"^\s*-\s+spare_", text, re.M):
        sys.exit(f"break copy: {args.source} already holds spare cells")
    flop = re.search(r"^\s*-\s+(\S+)\s+SDF\S+\s+\+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not flop:
        sys.exit(f"break copy: no placed scan flop in {args.source}")
    nets_start = def_sections(text, args.source)["NETS"].start(2)
    clock = re.compile(rf"\(\s*{re.escape(flop.group(1))}\s+CLK\s*\)").search(text, nets_start)
    if not clock:
        sys.exit(f"break copy: no clock net of {flop.group(1)} in {args.source}")
    x, y = flop.group(2), flop.group(3)
    name = f"spare_{SPARE_ISLAND}_{{}}"
    components = "".join(f"    - {name.format(cell)} {master} + PLACED ( {x} {y} ) N ;\n"
                         for cell, master in SPARE_CELLS)
    low = (f"( {name.format('tielo_0')} L ) ( {name.format('inv_0')} A ) ( {name.format('nand2_0')} A ) "
           f"( {name.format('nand2_0')} B ) ( {name.format('nand2_1')} A ) ( {name.format('nand2_1')} B ) "
           f"( {name.format('ao22_0')} A1 ) ( {name.format('ao22_0')} A2 ) ( {name.format('ao22_0')} B1 ) "
           f"( {name.format('ao22_0')} B2 ) ( {name.format('flop_0')} D ) ( {name.format('flop_0')} SE ) "
           f"( {name.format('flop_0')} SI ) ( {name.format('flop_1')} D ) ( {name.format('flop_1')} SE ) "
           f"( {name.format('flop_1')} SI )")
    nets = (f"    - spare_{SPARE_ISLAND}_tie_lo {low} + USE SIGNAL ;\n"
            f"    - spare_{SPARE_ISLAND}_tie_hi ( {name.format('tiehi_0')} H ) + USE SIGNAL ;\n")
    clock_pins = f" ( {name.format('flop_0')} CLK ) ( {name.format('flop_1')} CLK )"
    text = text[:clock.end()] + clock_pins + text[clock.end():]
    for section, added, count in (("NETS", nets, 2), ("COMPONENTS", components, len(SPARE_CELLS))):
        match = def_sections(text, args.source)[section]
        text = (text[:match.start(1)] + str(int(match.group(1)) + count) + text[match.end(1):match.end(2)]
                + added + text[match.end(2):])
    Path(args.out).write_text(text)


def spare_components(text, source, kind=None):
    found = re.findall(r"^\s*-\s+(spare_\w+?_([a-z0-9]+)_\d+)\s", text, re.M)
    found = [name for name, found_kind in found if kind is None or found_kind == kind]
    if not found:
        sys.exit(f"break copy: no spare cell{' of kind ' + kind if kind else ''} in {source}")
    return found


def drop_components(text, names):
    # Each cell goes from COMPONENTS and from the connection lists of NETS.
    for name in names:
        text = re.sub(rf"^\s*-\s+{re.escape(name)}\s[^;]*;\n", "", text, count=1, flags=re.M)
        text = re.sub(rf" ?\(\s*{re.escape(name)}\s+\S+\s*\)", "", text)
    return text


def drop_spare_flop(args):
    text = Path(args.source).read_text()
    Path(args.out).write_text(drop_components(text, spare_components(text, args.source, "flop")[:1]))


def drop_spare_tie(args):
    text = Path(args.source).read_text()
    Path(args.out).write_text(drop_components(text, spare_components(text, args.source, "tielo")[:1]))


def drop_spares(args):
    text = Path(args.source).read_text()
    Path(args.out).write_text(drop_components(text, spare_components(text, args.source)))


def change_spare_kind(args):
    # The first NAND2 spare is renamed as a NOR2 spare, as if it had been swapped.
    text = Path(args.source).read_text()
    old = spare_components(text, args.source, "nand2")[0]
    new = re.sub(r"_nand2_(\d+)$", r"_nor2_9\1", old)
    Path(args.out).write_text(re.sub(rf"(?<![\w$]){re.escape(old)}(?![\w$])", new, text))


def swap_spare_master(args):
    # The first NAND2 spare keeps its name and takes a NOR2 cell, as if the kit cell had been
    # swapped under it.
    text = Path(args.source).read_text()
    name = spare_components(text, args.source, "nand2")[0]
    pattern = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+)NAND2(\S+)", re.M)
    if not pattern.search(text):
        sys.exit(f"break copy: {name} is not a NAND2 cell in {args.source}")
    Path(args.out).write_text(pattern.sub(r"\1NOR2\2", text, count=1))


def move_spare_clock(args):
    # The first spare flop's clock pin moves to a net of its own.
    text = Path(args.source).read_text()
    flop = spare_components(text, args.source, "flop")[0]
    pin = f"( {flop} CLK )"
    if pin not in text:
        sys.exit(f"break copy: {flop} has no clock connection in {args.source}")
    text = text.replace(" " + pin, "", 1)
    match = def_sections(text, args.source)["NETS"]
    text = (text[:match.start(1)] + str(int(match.group(1)) + 1) + text[match.end(1):match.end(2)]
            + f"    - {flop}_moved_clock {pin} + USE CLOCK ;\n" + text[match.end(2):])
    Path(args.out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("tie-scan-input", tie_scan_input), ("tie-block-scan-input", tie_block_scan_input),
                           ("cross-block-scan-inputs", cross_block_scan_inputs),
                           ("short-block-scan-bits", short_block_scan_bits),
                           ("enable-on-block-scan-input", enable_on_block_scan_input),
                           ("open-block-scan-output", open_block_scan_output),
                           ("float-block-scan-output", float_block_scan_output),
                           ("invert-block-scan-input", invert_block_scan_input),
                           ("and-block-scan-input", and_block_scan_input),
                           ("break-liberty-of-block-scan-input", break_liberty),
                           ("drop-block-instances", drop_block_instances),
                           ("drop-flop-pin", drop_flop_pin), ("narrow-scan-output", narrow_scan_output),
                           ("edit-chain", edit_chain), ("empty-chain-list", empty_chain_list),
                           ("lengthen-chain", lengthen_chain), ("shorten-chain", shorten_chain),
                           ("move-flop", move_flop), ("drop-line", drop_line),
                           ("idle-from-workload", idle_from_workload), ("hide-nets", hide_nets),
                           ("open-gate", open_gate),
                           ("swap-revision-tie", swap_revision_tie), ("drop-revision-tie", drop_revision_tie),
                           ("add-spares", add_spares), ("drop-spare-flop", drop_spare_flop),
                           ("drop-spare-tie", drop_spare_tie),
                           ("drop-spares", drop_spares), ("change-spare-kind", change_spare_kind),
                           ("move-spare-clock", move_spare_clock), ("swap-spare-master", swap_spare_master)):
        command = commands.add_parser(name)
        command.add_argument("source")
        command.add_argument("out")
        command.set_defaults(function=function)
        if name == "lengthen-chain":
            command.add_argument("--length", type=int, required=True)
        if "block" in name:
            command.add_argument("--block", required=True)
        if name == "short-block-scan-bits":
            command.add_argument("--pin", choices=("scan_in", "scan_out"), required=True)
        if name == "drop-flop-pin":
            command.add_argument("--pin", choices=("SI", "QN"), required=True)
        if name == "edit-chain":
            command.add_argument("--column", required=True)
            command.add_argument("--value", required=True)
            command.add_argument("--header", action="store_true", help="edit the header instead of the first chain")
        if name == "drop-line":
            command.add_argument("--text", required=True)
        if name == "break-liberty-of-block-scan-input":
            command.add_argument("--liberty", action="append", required=True)
            command.add_argument("--change", choices=("drop-function", "invert-function", "drop-cell", "cut"),
                                 required=True)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()

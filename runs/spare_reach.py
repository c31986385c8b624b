#!/usr/bin/env python3
"""Reach of the spare islands: Manhattan distance from each island's centre to the
registers that it serves, read from placed or routed DEFs.

Writes the table of the plan's section Spare cells (Reach of a fix) as reStructuredText.
An island's centre is the mean place of its spare cells (spare_<island>_*); a register is
a placed scan flop (SDF*) whose name, with the DEF's escapes dropped, matches a row's
patterns. A pattern led by ! leaves its matches out. Every row must match at least one
register and every island at least one spare, or the script stops.

Usage: spare_reach.py --slice SLICE.def --top TOP.def
"""

import argparse
import fnmatch
import re
import statistics
import sys

# (level, island, label, patterns)
ROWS = [
    ("slice", "parse", "``u_datapath.u_carry``", ["u_datapath.u_carry.*"]),
    ("slice", "parse", "``u_datapath.u_resolver.exit_error``", ["u_datapath.u_resolver.exit_error*"]),
    ("slice", "status", "``u_status``", ["u_status.*"]),
    ("top", "regs", "``u_registers.alarm_mask``", ["u_registers.alarm_mask*"]),
    ("top", "regs", "``u_registers.u_slave``", ["u_registers.u_slave.*"]),
    ("top", "regs", "``u_alarms``", ["u_alarms.*"]),
    ("top", "cfg", "``u_status``", ["u_status.*"]),
    ("top", "cfg", "configuration copies", ["u_registers.cfg_*", "u_registers.restart_seen*"]),
    ("top", "core", "``u_aligner``", ["u_aligner.*"]),
    ("top", "core", "gearbox control",
     ["u_gearbox.*", "!u_gearbox.landing[[]*", "!u_gearbox.lane_data*"]),
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Name (escapes dropped), master and place in um of every placed component."""
    cells = []
    units = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y = found.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y)))
    if units is None or not cells:
        sys.exit(f"spare_reach: {path} has no units or no placed components")
    return [(name, master, x / units, y / units) for name, master, x, y in cells]


def matches(name, patterns):
    keep = any(fnmatch.fnmatchcase(name, p) for p in patterns if not p.startswith("!"))
    drop = any(fnmatch.fnmatchcase(name, p[1:]) for p in patterns if p.startswith("!"))
    return keep and not drop


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    cells = {"slice": read_def(args.slice), "top": read_def(args.top)}
    header = ("Island", "Registers", "Median", "90%", "Largest")
    lines = []
    for level, island, label, patterns in ROWS:
        spares = [(x, y) for name, _, x, y in cells[level] if name.startswith(f"spare_{island}_")]
        if not spares:
            sys.exit(f"spare_reach: no spare of island {island} in the {level} DEF")
        cx = statistics.fmean(x for x, _ in spares)
        cy = statistics.fmean(y for _, y in spares)
        distances = [abs(x - cx) + abs(y - cy) for name, master, x, y in cells[level]
                     if master.startswith("SDF") and not name.startswith("spare_")
                     and matches(name, patterns)]
        if not distances:
            sys.exit(f"spare_reach: no register matches {patterns} in the {level} DEF")
        lines.append((f"``{island}``", f"{label} ({len(distances)})",
                      f"{statistics.median(distances):.0f} um",
                      f"{percentile(distances, 0.9):.0f} um", f"{max(distances):.0f} um"))
        print(f"# {level} {island}: centre ({cx:.1f}, {cy:.1f}) um", file=sys.stderr)
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

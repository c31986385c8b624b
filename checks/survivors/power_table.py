#!/usr/bin/env python3
"""Idle share of the clock-gate mutants against the design's, from their idle check runs."""

import argparse
import re
import sys
from pathlib import Path

MEASURES = {"slice": "power_slice", "top": "power_top", "placed": "power_placed"}


def read_run(folder):
    status = folder / "status.txt"
    summary = folder / "reports" / "summary.txt"
    log = folder / "analyse.log"
    if not status.exists() or not summary.exists() or not log.exists():
        sys.exit(f"survivors: the idle run in {folder} is missing")
    code = int(status.read_text().split()[0])
    match = re.search(r"^Idle against full load: ([0-9.]+)% \(window (\w+)\), limit ([0-9.]+)%$",
                      summary.read_text(), re.M)
    if not match:
        sys.exit(f"survivors: {summary} gives no idle share")
    windows = {}
    for line in summary.read_text().splitlines():
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if len(cells) == 6 and re.fullmatch(r"[0-9.]+", cells[3]):
            windows[cells[0]] = float(cells[3])
    problems = [line for line in log.read_text().splitlines()
                if line.startswith("idle power:") and "of the pins have activity" in line]
    if problems:
        sys.exit(f"survivors: the idle run in {folder} is not fully annotated: {problems[0]}")
    text = log.read_text()
    over = "of full load, over" in text
    opened = re.findall(r"^idle power: clock gate (\S+) of (\S+) opens \d+ times in window \w+$", text, re.M)
    other = [line for line in text.splitlines() if line.startswith("idle power: clock gate") and " opens " not in line]
    if code not in (0, 1) or (code == 1 and not (over or opened)) or other:
        sys.exit(f"survivors: the idle run in {folder} failed for another reason than its limit or a clock gate")
    share, window, limit = float(match.group(1)), match.group(2), float(match.group(3))
    reasons = (["over the limit"] if over else []) + sorted({f"{label} gate open" for _, label in opened})
    return {"share": share, "window": window, "limit": limit, "idle": windows[window],
            "full": windows["workload"], "caught": code == 1, "reasons": reasons}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--mutant", action="append", required=True)
    parser.add_argument("--layout", action="store_true", help="the runs on the edited layout netlists")
    args = parser.parse_args()
    folder = Path(args.dir)
    lines = Path(args.gates).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["mutant", "configuration", "number", "measure", "placement"]:
        sys.exit(f"survivors: {args.gates} does not start with the expected columns")
    rows = {fields[0]: fields for fields in (line.split("\t") for line in lines[1:])}

    if args.layout:
        design = {"slice": read_run(folder / "design" / "power_slice_layout"),
                  "top": read_run(folder / "design" / "power_layout")}
    else:
        design = {level: read_run(folder / "design" / MEASURES[level]) for level in ("slice", "top")}
    for level, run in design.items():
        if run["caught"]:
            sys.exit(f"survivors: the design itself fails the idle check at the {level} level")

    table = ["| Mutant | Draw | Measured | Idle (mW) | Full load (mW) | Idle share | Design's share | Idle check |",
             "|---|---|---|---|---|---|---|---|"]
    for mutant in args.mutant:
        if mutant not in rows or len(rows[mutant]) != 5 or rows[mutant][3] not in MEASURES:
            sys.exit(f"survivors: {mutant} has no readable line in {args.gates}")
        _, configuration, number, measure, placement = rows[mutant]
        if args.layout:
            run = read_run(folder / mutant / ("power_slice_layout" if measure == "slice" else "power_layout"))
        else:
            run = read_run(folder / mutant / f"power_{measure}")
        base = design["slice" if measure == "slice" else "top"]
        where = "slice" if measure == "slice" else ("top, " + placement if measure == "placed" else "top")
        if args.layout:
            where += ", layout"
        verdict = (f"caught ({', '.join(run['reasons'])})" if run["caught"]
                   else f"not caught (limit {run['limit']:g}%, every clock gate shut)")
        table.append(f"| {mutant} | {configuration} {number} | {where} | {run['idle']:.4f} | {run['full']:.4f} | "
                     f"{run['share']:.2f}% | {base['share']:.2f}% | {verdict} |")
    text = "\n".join(table) + "\n"
    (folder / ("power_layout_summary.txt" if args.layout else "power_summary.txt")).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()

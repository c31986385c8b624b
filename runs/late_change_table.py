#!/usr/bin/env python3
"""Late change before and after, as an RST table, from a make signoff build."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

CONFIGS = [
    ("Slice", "demap_slice", "demap_slice_eco"),
    ("Top", "demap_top", "demap_top_eco"),
]


def report(build, name):
    path = build / "signoff" / name / "report.json"
    if not path.is_file():
        sys.exit(f"late_change_table: {path} is missing")
    return json.loads(path.read_text())


def figure(data, key, scale=1.0, digits=1):
    if key not in data["figures"]:
        sys.exit(f"late_change_table: no figure {key} in {data['name']}")
    return f"{data['figures'][key] * scale:+.{digits}f}" if scale == 1000.0 else \
        f"{data['figures'][key] * scale:.{digits}f}"


def flat(path):
    if not path.is_file():
        sys.exit(f"late_change_table: {path} is missing")
    text = path.read_text()
    found = {}
    for corner, side in (("SS", "setup"), ("FF", "hold")):
        match = re.search(rf"^{corner} func\s+setup ([-\d.]+) ps, hold ([-\d.]+) ps.*: (PASS|FAIL)$",
                          text, re.M)
        if not match:
            sys.exit(f"late_change_table: no {corner} func line in {path}")
        found[corner] = match
    return (f"{float(found['SS'].group(1)):+.1f}", f"{float(found['FF'].group(2)):+.1f}",
            "PASS" if all(m.group(3) == "PASS" for m in found.values()) else "FAIL")


def chains(path):
    if not path.is_file():
        sys.exit(f"late_change_table: {path} is missing")
    with path.open() as stream:
        lengths = [int(row["flops"]) for row in csv.DictReader(stream, delimiter="\t")]
    if not lengths:
        sys.exit(f"late_change_table: no chains in {path}")
    return f"{min(lengths)} to {max(lengths)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    args = parser.parse_args()
    build = args.build

    rows = [("Figure", "Slice before", "Slice after", "Top before", "Top after")]
    reports = {name: report(build, name) for _, before, after in CONFIGS for name in (before, after)}
    slice_after = reports["demap_slice_eco"]["figures"]
    rows.append(("Cells added, removed, moved", "", "{}, {}, {}".format(
        int(slice_after["cells_added"]), int(slice_after["cells_removed"]), int(slice_after["cells_moved"])),
        "", "none (layout kept)"))
    for label, key, digits in (("Setup SS (ps)", "setup_slack_func_SS_ns", 1),
                               ("Hold SS (ps)", "hold_slack_func_SS_ns", 1),
                               ("Setup FF (ps)", "setup_slack_func_FF_ns", 1),
                               ("Hold FF (ps)", "hold_slack_func_FF_ns", 1)):
        rows.append((label,) + tuple(figure(reports[name], key, 1000.0, digits)
                                     for _, before, after in CONFIGS for name in (before, after)))
    rows.append(("Power at TT (mW)",) + tuple(figure(reports[name], "power_mw", 1.0, 2)
                                             for _, before, after in CONFIGS for name in (before, after)))
    rows.append(("Static IR drop, worst rail (%)",) + tuple(figure(reports[name], "ir_drop_pct", 1.0, 2)
                                                          for _, before, after in CONFIGS
                                                          for name in (before, after)))
    rows.append(("Slice chain lengths (flops)",
                 chains(build / "demap_slice" / "place" / "scan_chains.tsv"),
                 chains(build / "eco" / "demap_slice" / "eco" / "scan_chains.tsv"),
                 chains(build / "demap_top" / "place" / "scan_chains.tsv") + " (top's own)",
                 "the same"))
    rows.append(("Sign-off verdict",) + tuple(reports[name]["verdict"]
                                              for _, before, after in CONFIGS for name in (before, after)))
    flat_before = flat(build / "flat" / "summary.txt")
    flat_after = flat(build / "eco" / "flat" / "summary.txt")
    rows.append(("Flat setup SS, hold FF (ps)", "", "", f"{flat_before[0]}, {flat_before[1]} ({flat_before[2]})",
                 f"{flat_after[0]}, {flat_after[1]} ({flat_after[2]})"))

    print(".. list-table:: The late change before and after")
    print("   :header-rows: 1")
    print()
    for row in rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}" if cell else "     -")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Table of the worst setup paths of a stage: start, end, slack, and where the time goes."""

import argparse
import json
import sys


def split(path):
    """Launch, cell and wire delay of one path, in ps, and its length in um."""
    pins = path["source_path"]
    launch = pins[0]["arrival"]
    cell = 0.0
    wire = 0.0
    length = 0.0
    for before, after in zip(pins, pins[1:]):
        step = after["arrival"] - before["arrival"]
        if after["instance"] and after["instance"] == before["instance"]:
            cell += step
        else:
            wire += step
            length += abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
    stages = sum(1 for pin in pins[1:] if "capacitance" in pin)
    return launch * 1e12, cell * 1e12, wire * 1e12, length * 1e6, stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="report_checks -format json output")
    parser.add_argument("--out", help="table file; default standard output")
    args = parser.parse_args()

    with open(args.paths) as handle:
        checks = json.load(handle)["checks"]
    if not checks:
        sys.exit(f"{args.paths}: no paths")

    lines = ["slack_ps\tlaunch_ps\tcells_ps\twires_ps\tstages\twire_um\tstartpoint\tendpoint"]
    for path in checks:
        launch, cell, wire, length, stages = split(path)
        lines.append(
            f"{path['slack'] * 1e12:.1f}\t{launch:.1f}\t{cell:.1f}\t{wire:.1f}\t{stages}\t"
            f"{length:.1f}\t{path['startpoint']}\t{path['endpoint']}"
        )
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""A design description whose sources are taken from the patched copy of the ECO."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True, help="folder of the patched copy")
    parser.add_argument("--dir", action="append", required=True, help="source folder that the copy holds")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="'RUN ARGUMENT': an argument added to the bench runs whose plusargs hold RUN")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    moved = []

    def relocate(path):
        if path.split("/", 1)[0] in args.dir:
            copied = f"{args.src}/{path}"
            if not Path(copied).exists():
                sys.exit(f"design_copy: {copied} is missing from the patched copy")
            moved.append(path)
            return copied
        return path

    def walk(value):
        if isinstance(value, dict):
            return {key: walk(item) for key, item in value.items()}
        if isinstance(value, list):
            return [walk(item) for item in value]
        if isinstance(value, str) and "/" in value:
            return relocate(value)
        return value

    design = walk(json.loads(Path(args.design).read_text()))
    for item in args.plusarg:
        run, _, argument = item.partition(" ")
        runs = design["bench"]["plusargs"]
        matched = [index for index, plusargs in enumerate(runs) if run in plusargs.split()]
        if not matched:
            sys.exit(f"design_copy: no bench run has {run}")
        for index in matched:
            runs[index] = f"{runs[index]} {argument}"
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_copy: {args.out}, {len(moved)} paths in {args.src}")


if __name__ == "__main__":
    main()

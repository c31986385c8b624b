#!/usr/bin/env python3
"""Simulation file lists from a design description."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", action="store_true", help="every RTL file of the design")
    parser.add_argument("--packages", action="store_true", help="the RTL packages alone")
    parser.add_argument("--bench", action="store_true", help="the testbench files")
    parser.add_argument("--without", action="append", default=[])
    parser.add_argument("--first", action="append", default=[], help="files ahead of the design's")
    parser.add_argument("--last", action="append", default=[], help="files behind the design's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = list(args.first)
    if args.rtl:
        files += design["files"]
    elif args.packages:
        files += [name for name in design["files"] if name.endswith("_pkg.sv")]
    if args.bench:
        files += design["bench"]["files"]
    for name in args.without:
        if name not in files:
            sys.exit(f"file list: {name} is not among the files of {args.design}")
        files.remove(name)
    files += args.last

    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit("file list: missing " + " ".join(missing))
    unique = list(dict.fromkeys(files))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(unique) + "\n")


if __name__ == "__main__":
    main()

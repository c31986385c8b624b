#!/usr/bin/env python3
"""A clock-gate mutant's idle behaviour put into a copy of a layout netlist."""

import argparse
import re
import sys
from pathlib import Path


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        sys.exit(f"layout edit: {what} found {count} times, not once")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--tie-high", metavar="INSTANCE.PIN", action="append", default=[],
                        help="pin of a cell instance to tie to 1")
    parser.add_argument("--module", nargs=2, metavar=("OLD", "NEW"), help="module to rename")
    parser.add_argument("--place", nargs=3, metavar=("CELL", "INSTANCE", "NEW"),
                        help="instance of CELL to make an instance of NEW")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    for spec in args.tie_high:
        instance, _, pin = spec.rpartition(".")
        escaped = re.escape(instance if instance.startswith("\\") else instance)
        header = re.search(rf"^\s*\S+\s+{escaped}\s+\(", text, re.M)
        if not header:
            sys.exit(f"layout edit: no instance {instance}")
        end = text.index(";", header.end())
        body = text[header.end():end]
        body = replace_once(body, rf"\.{pin}\([^()]*\)", f".{pin}(1'b1)", f"pin {pin} of {instance}")
        text = text[:header.end()] + body + text[end:]

    if args.module:
        old, new = args.module
        text = replace_once(text, rf"^(\s*module\s+){old}\b", rf"\g<1>{new}", f"module {old}")

    if args.place:
        cell, instance, new = args.place
        text = replace_once(text, rf"^(\s*){cell}(\s+{instance}\s+\()", rf"\g<1>{new}\g<2>", f"{cell} {instance}")

    Path(args.out).write_text(f"// Copy of {args.netlist} by checks/survivors/layout_edit.py\n" + text)


if __name__ == "__main__":
    main()

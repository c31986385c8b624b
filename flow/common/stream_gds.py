"""Stream a routed DEF to GDS, with the kit's cell layouts kept as instances."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths are given whole. The technology's own are relative to where the
    # DEF is read from, and a stream from another folder would lose its vias.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Each cell of the DEF is an empty placeholder until the kit's layout fills it.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for gds in args.gds:
        layout.read(gds)

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in empty
               if not name.startswith(via_prefix)
               and not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit("stream_gds: no layout for " + ", ".join(missing))
    for name in empty:
        if allowed and allowed.fullmatch(name):
            print(f"stream_gds: {name} stays an empty cell")

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream_gds: {args.out}, {len(placed)} cells under {args.top}")


if __name__ == "__main__":
    main()

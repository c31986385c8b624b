"""Stream the routed top to GDS, with the kit's cells and a hardened block's own GDS as instances."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def cell_names(layout):
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, the block's abstract too")
    parser.add_argument("--gds", action="append", default=[], help="kit cell layouts")
    parser.add_argument("--block-gds", action="append", default=[], help="a hardened block's GDS, top cell named as its LEF macro")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are made whole, since the reader counts relative ones from the DEF's folder.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    via_prefix = config.via_cellname_prefix
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    placed = {layout.cell(index).name for index in top.each_child_cell()}

    # kit cells
    for gds in args.gds:
        layout.read(gds)
    kit = set()
    for gds in args.gds:
        library = kdb.Layout()
        library.read(gds)
        kit |= cell_names(library)

    # A block's GDS holds the kit cells again, which keep the copy read above, and via
    # cells of its own. Any of these whose name the top already uses is renamed under the
    # block's name, so that the two never merge. The block's cell itself is still an
    # empty placeholder from its LEF, which the read fills.
    for gds in args.block_gds:
        block = kdb.Layout()
        block.read(gds)
        tops = [block.cell(index).name for index in block.each_top_cell()]
        if len(tops) != 1:
            sys.exit(f"merge_gds: {gds} has top cells {tops}, not one")
        name = tops[0]
        if name not in placed or not layout.cell(name).is_ghost_cell():
            sys.exit(f"merge_gds: {gds} is cell {name}, which {args.top} does not place as a LEF macro")
        taken = cell_names(layout) - kit - {name}
        renamed = 0
        for cell in block.each_cell():
            if cell.name in taken:
                cell.name = f"{name}_{cell.name}"
                renamed += 1
        staged = Path(args.out).with_name(f"{name}.staged.gds")
        block.write(str(staged))
        block_options = kdb.LoadLayoutOptions()
        block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
        layout.read(str(staged), block_options)
        staged.unlink()
        if layout.cell(name).is_empty():
            sys.exit(f"merge_gds: {name} is still empty after reading {gds}")
        print(f"merge_gds: {name} from {gds}, {renamed} of its cells renamed")

    empty = sorted(name for name in placed if layout.cell(name).is_empty() and not name.startswith(via_prefix))
    if empty:
        sys.exit("merge_gds: no layout for " + ", ".join(empty))

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge_gds: {args.out}, {len(placed)} cells under {args.top}")


if __name__ == "__main__":
    main()

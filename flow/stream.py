import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' drawings merged in.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--merge", action="append", default=[], help="GDS files with the cells' drawings")
    parser.add_argument("--black-box", action="append", default=[], help="macros that have no drawing")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, so every LEF is given here in full.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Every macro comes in empty, to be filled from the GDS files.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # A block's GDS holds the kit's cells too, so a later file replaces what an earlier one
    # drew under the same name rather than adding to it.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.merge:
        layout.read(path, merge)

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_ghost_cell():
            continue
        if cell.name in args.black_box:
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"no drawing for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # Only the top's own tree is written: the cell libraries hold many cells it never places.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(args.gds_file, save)
    print(f"{args.gds_file}: {top.name}, {len(list(top.each_child_cell()))} cells placed")


if __name__ == "__main__":
    main()

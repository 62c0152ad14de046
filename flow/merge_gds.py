# ============================================================================
# merge_gds.py    GDS of the routed block with its cells' layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF/DEF settings, with the map and every LEF given by
    # absolute path, because the technology counts paths from the DEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {args.top}")

    # The layouts of the cells take the place of their LEF abstracts.
    masters = set()
    for lef in args.lef:
        with open(lef) as text:
            masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.called_cells()} & masters
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell() if not cell.is_empty())
        layout.read(gds, merge)

    missing = sorted(name for name in used if name not in drawn)
    if missing:
        sys.exit("merge: no layout for " + ", ".join(missing[:20]))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"merge: {args.out} with {len(used)} cells, {len(args.gds)} libraries")


if __name__ == "__main__":
    main()

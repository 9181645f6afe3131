"""Stream a routed DEF to GDS, with the cells' own layouts in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts; a later file replaces an earlier one's cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ABSOLUTE LEF PATHS
    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere
    # loses its vias with only a warning, so the LEF list is given here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: {args.def_file} gives {len(tops)} top cells")
    top_name = tops[0].name

    # CELL LAYOUTS
    macros = set()
    for lef in args.lef:
        with open(lef) as file:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.MULTILINE))
    supplied = set()
    for gds in args.gds:
        scratch = db.Layout()
        scratch.read(gds)
        supplied.update(cell.name for cell in scratch.each_cell())
        overwrite = db.LoadLayoutOptions()
        overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(gds, overwrite)

    # Library cells that the design does not use
    for cell in layout.top_cells():
        if cell.name != top_name:
            layout.prune_cell(cell.cell_index(), -1)

    # MISSING LAYOUTS
    # The DEF reader leaves a cell whose LEF names a foreign layout empty until a GDS fills it
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.name in macros and cell.name not in supplied:
            if allow_empty and allow_empty.fullmatch(cell.name):
                print(f"gds_merge: {cell.name} has no layout and stays empty")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)))

    # Without the write time a rebuild gives the same bytes, and a run that names the GDS still holds
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds_merge: wrote {args.out}, top cell {top_name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()

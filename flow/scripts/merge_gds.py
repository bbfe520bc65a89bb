"""Stream a routed DEF to GDS with the layouts of its cells, kept as instances."""

import argparse
import re
import sys

import klayout.db as db


def read_def(def_file, technology_file, lefs):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths in the technology file count from the DEF's folder, so they are given whole
    config.lef_files = lefs
    # every LEF macro becomes an empty cell of its name, to be filled from the GDS files
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


# Via cells are named after their parameters alone, so a hardened block's GDS can hold a via
# of the same name and another shape (VIA45_1_2_58_58 has an M4 of 0.104 x 0.024 um in the
# partition and 0.12 x 0.096 um in the top). A level with blocks gives its own vias its name
# first, so that the blocks' cells overwrite none of them.
def prefix_own_vias(layout, prefix):
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name.startswith("VIA_"):
            cell.name = f"{prefix}_{cell.name}"
            renamed += 1
    return renamed


def fill_cells(layout, top_name, gds_files):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_files:
        layout.read(path, options)
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            layout.prune_cell(cell.cell_index(), -1)


def empty_cells(layout, top_name):
    return sorted(cell.name for cell in layout.each_cell()
                  if cell.name != top_name and cell.is_empty() and cell.child_cells() == 0)


# pins come on the pin datatype alone; the same shapes on the drawing datatype make them
# metal for the decks and for the wires of a level above
def copy_pins(layout, top, pin_datatype, drawn_datatype):
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        target = layout.layer(info.layer, drawn_datatype)
        for shape in top.shapes(index).each():
            top.shapes(target).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts, the kit's first")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--own-prefix", default="", help="prefix for the level's own via cells, where blocks come in")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.technology, args.lefs)
    if not layout.has_cell(args.top):
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")
    if args.own_prefix:
        prefix_own_vias(layout, args.own_prefix)
    fill_cells(layout, args.top, args.gds)

    missing = empty_cells(layout, args.top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    unknown = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if unknown:
        sys.exit(f"merge_gds: no layout for {', '.join(unknown[:10])}")

    top = layout.cell(args.top)
    copied = copy_pins(layout, top, args.pin_datatype, args.drawn_datatype)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.output, save)
    cells = sum(1 for _ in layout.each_cell()) - 1
    print(f"merge_gds: {args.output}, {cells} cells, {copied} pin shapes copied, left empty: {', '.join(missing) or 'none'}")


if __name__ == "__main__":
    main()

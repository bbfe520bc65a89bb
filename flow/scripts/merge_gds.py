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


# Vias that the DEF gives as rectangles per layer are drawn from those rectangles. The DEF
# reader took the M4 of VIA45_1_2_58_58 as 0.104 x 0.024 um where the DEF has 0.12 x 0.096 um,
# and the cell layouts read afterwards carry the same short via.
def redraw_fixed_vias(layout, def_file, technology_file):
    with open(technology_file) as handle:
        layers = dict(re.findall(r"'(\w+) : (\d+/\d+)'", handle.read()))
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    redrawn = 0
    for name, body in re.findall(r"^\s*- (\S+)((?: \+ RECT \S+ \( [-\d]+ [-\d]+ \) \( [-\d]+ [-\d]+ \))+) ;",
                                 section.group(1) if section else "", re.M):
        cell = layout.cell(f"VIA_{name}")
        if cell is None:
            continue
        rects = re.findall(r"RECT (\S+) \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", body)
        for layer_name in {rect[0] for rect in rects}:
            gds_layer, gds_datatype = (int(value) for value in layers[layer_name].split("/"))
            cell.shapes(layout.layer(gds_layer, gds_datatype)).clear()
        for layer_name, x0, y0, x1, y1 in rects:
            gds_layer, gds_datatype = (int(value) for value in layers[layer_name].split("/"))
            box = db.DBox(int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units)
            cell.shapes(layout.layer(gds_layer, gds_datatype)).insert(box)
        redrawn += 1
    return redrawn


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
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.technology, args.lefs)
    if not layout.has_cell(args.top):
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")
    fill_cells(layout, args.top, args.gds)

    missing = empty_cells(layout, args.top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    unknown = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if unknown:
        sys.exit(f"merge_gds: no layout for {', '.join(unknown[:10])}")

    top = layout.cell(args.top)
    redrawn = redraw_fixed_vias(layout, args.def_file, args.technology)
    copied = copy_pins(layout, top, args.pin_datatype, args.drawn_datatype)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.output, save)
    cells = sum(1 for _ in layout.each_cell()) - 1
    print(f"merge_gds: {args.output}, {cells} cells, {redrawn} vias redrawn from the DEF, {copied} pin shapes copied, "
          f"left empty: {', '.join(missing) or 'none'}")


if __name__ == "__main__":
    main()

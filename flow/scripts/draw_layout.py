#!/usr/bin/env python3
"""Draw a routed level from its DEF as a PNG: cell density, macros, hardened blocks and edge pins."""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

# DEF orientations as matrices on (x, y)
ORIENT = {
    "N": ((1, 0), (0, 1)), "S": ((-1, 0), (0, -1)), "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)),
    "W": ((0, -1), (1, 0)), "E": ((0, 1), (-1, 0)), "FW": ((0, -1), (-1, 0)), "FE": ((0, 1), (1, 0)),
}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
PHYSICAL_ONLY = ("SPACER", "WELLTAP")

# colours
BACKGROUND = (255, 255, 255)
DENSITY_STOPS = [0.0, 0.25, 0.5, 0.75, 1.0]
DENSITY_COLOURS = [(247, 251, 255), (198, 219, 239), (107, 174, 214), (33, 113, 181), (8, 48, 107)]
MACRO_FILL = (244, 170, 66)
MACRO_EDGE = (110, 50, 0)
BLOCK_EDGE = (200, 30, 30)
DIE_EDGE = (70, 70, 70)
PIN_TICK = (0, 130, 70)

TICK_PX = 6
EDGE_TOLERANCE_UM = 1.0


class DrawError(Exception):
    pass


class Masters:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.site = None
        for path in paths:
            self.read(path)
        if self.site is None:
            raise DrawError("no LEF defines a core site")

    def read(self, path):
        if not os.path.isfile(path):
            raise DrawError(f"missing LEF {path}")
        macro = site = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SITE"] and len(words) == 2 and macro is None:
                site = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
            elif words[:1] == ["CLASS"] and macro:
                self.kind[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                if macro:
                    self.size[macro] = size
                elif site and self.site is None:
                    self.site = size


class Level:
    """Die, standard cells, macros, blocks and signal pins of one DEF, in microns."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise DrawError(f"missing DEF {path}")
        self.path = path
        self.design = None
        self.die = None
        self.components = []
        self.pins = []
        self.pin_statements = 0
        self.read()

    def read(self):
        units = None
        section = None
        declared = {}
        statement = ""
        with open(self.path) as layout:
            for number, line in enumerate(layout, 1):
                text = line.strip()
                if section is None:
                    words = text.split()
                    if words[:1] == ["DESIGN"]:
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        points = [int(value) for value in re.findall(r"-?\d+", text)]
                        xs, ys = points[0::2], points[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[:1] in (["COMPONENTS"], ["PINS"]):
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[:1] in (["SPECIALNETS"], ["NETS"]) and len(declared) == 2:
                        break
                    continue

                if text == f"END {section}":
                    if statement:
                        raise DrawError(f"{self.path}:{number}: statement without its ';' before END {section}")
                    section = None
                    continue
                statement = f"{statement} {text}" if statement else text
                if not text.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    self.components.append(self.component(statement, number))
                else:
                    self.pin_statements += 1
                    pin = self.pin(statement, number)
                    if pin:
                        self.pins.append(pin)
                statement = ""

        for name, value in (("DESIGN", self.design), ("UNITS", units), ("DIEAREA", self.die)):
            if value is None:
                raise DrawError(f"{self.path}: no {name}")
        for name in ("COMPONENTS", "PINS"):
            if name not in declared:
                raise DrawError(f"{self.path}: no {name} section")
            if section == name:
                raise DrawError(f"{self.path}: {name} section has no END")
        if len(self.components) != declared["COMPONENTS"]:
            raise DrawError(f"{self.path}: COMPONENTS declares {declared['COMPONENTS']}, "
                            f"{len(self.components)} read")
        if self.pin_statements != declared["PINS"]:
            raise DrawError(f"{self.path}: PINS declares {declared['PINS']}, {self.pin_statements} read")

        scale = 1.0 / units
        self.die = tuple(value * scale for value in self.die)
        for component in self.components:
            component["x"] *= scale
            component["y"] *= scale
        for pin in self.pins:
            pin["x"] *= scale
            pin["y"] *= scale

    def component(self, statement, number):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        placement = PLACEMENT.search(statement)
        if not match:
            raise DrawError(f"{self.path}:{number}: cannot read component '{statement[:80]}'")
        if not placement:
            raise DrawError(f"{self.path}:{number}: component {match.group(1)} is not placed")
        return {"name": match.group(1), "master": match.group(2), "x": int(placement.group(2)),
                "y": int(placement.group(3)), "orient": placement.group(4)}

    def pin(self, statement, number):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise DrawError(f"{self.path}:{number}: cannot read pin '{statement[:80]}'")
        if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
            return None
        placement = PLACEMENT.search(statement)
        if not placement:
            raise DrawError(f"{self.path}:{number}: pin {match.group(1)} is not placed")
        return {"name": match.group(1), "x": int(placement.group(2)), "y": int(placement.group(3))}


def placed_box(component, width, height):
    """Matrix, offset and box of a placed master of the given size."""
    matrix = np.array(ORIENT[component["orient"]], dtype=float)
    corners = matrix @ np.array([[0, width, 0, width], [0, 0, height, height]], dtype=float)
    offset = np.array([component["x"], component["y"]]) - corners.min(axis=1)
    low = corners.min(axis=1) + offset
    high = corners.max(axis=1) + offset
    return matrix, offset, (low[0], low[1], high[0], high[1])


def density_map(level, masters, bin_um):
    """Standard cell area over bin area on a grid of bins, with the bin size in x and y."""
    site_width, row_height = masters.site
    x0, y0, x1, y1 = level.die
    columns = int(round((x1 - x0) / site_width))
    rows = int(round((y1 - y0) / row_height))
    row_bin = max(1, int(round(bin_um / row_height)))
    site_bin = max(1, int(round(row_bin * row_height / site_width)))

    # cell coverage on the site grid
    spans = []
    for component in level.components:
        kind = masters.kind.get(component["master"], "")
        if not kind.startswith("CORE") or kind.split()[-1] in PHYSICAL_ONLY:
            continue
        width, height = masters.size[component["master"]]
        _, _, box = placed_box(component, width, height)
        spans.append(box)
    spans = np.array(spans, dtype=float).reshape(-1, 4)
    first = np.clip(np.floor((spans[:, 0] - x0) / site_width + 1e-6).astype(int), 0, columns)
    last = np.clip(np.ceil((spans[:, 2] - x0) / site_width - 1e-6).astype(int), 0, columns)
    bottom = np.floor((spans[:, 1] - y0) / row_height + 1e-6).astype(int)
    top = np.ceil((spans[:, 3] - y0) / row_height - 1e-6).astype(int)
    steps = np.zeros((rows, columns + 1), dtype=np.int32)
    for offset in range(int((top - bottom).max(initial=0))):
        row = bottom + offset
        keep = (row < top) & (row >= 0) & (row < rows)
        np.add.at(steps, (row[keep], first[keep]), 1)
        np.add.at(steps, (row[keep], last[keep]), -1)
    coverage = np.cumsum(steps, axis=1)[:, :columns]

    # sums over bins, edge bins by the sites that they hold
    bin_rows = -(-rows // row_bin)
    bin_columns = -(-columns // site_bin)
    padded = np.zeros((bin_rows * row_bin, bin_columns * site_bin), dtype=np.int64)
    padded[:rows, :columns] = coverage
    sites = np.zeros_like(padded)
    sites[:rows, :columns] = 1
    area = padded.reshape(bin_rows, row_bin, bin_columns, site_bin).sum(axis=(1, 3))
    room = sites.reshape(bin_rows, row_bin, bin_columns, site_bin).sum(axis=(1, 3))
    density = area / np.maximum(room, 1)
    return density, (site_bin * site_width, row_bin * row_height), len(spans)


def colour_of(density):
    density = np.clip(density, 0.0, 1.0)
    channels = [np.interp(density, DENSITY_STOPS, [colour[index] for colour in DENSITY_COLOURS]) for index in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


class Canvas:
    def __init__(self, die, width_px):
        self.die = die
        inner = width_px - 2 * (TICK_PX + 4)
        self.scale = inner / (die[2] - die[0])
        self.margin = TICK_PX + 4
        height_px = int(round((die[3] - die[1]) * self.scale)) + 2 * self.margin
        self.image = np.full((height_px, width_px, 3), BACKGROUND, dtype=np.uint8)

    def column(self, x):
        return self.margin + int(round((x - self.die[0]) * self.scale))

    def row(self, y):
        return self.margin + int(round((self.die[3] - y) * self.scale))

    def pixel_box(self, box):
        return self.column(box[0]), self.row(box[3]), self.column(box[2]), self.row(box[1])

    def centres(self, box):
        """Pixel rectangle of a box and the micron coordinates of its pixel centres."""
        left, top, right, bottom = self.pixel_box(box)
        xs = self.die[0] + (np.arange(left, right) + 0.5 - self.margin) / self.scale
        ys = self.die[3] - (np.arange(top, bottom) + 0.5 - self.margin) / self.scale
        return (left, top, right, bottom), xs, ys

    def fill(self, box, colour):
        left, top, right, bottom = self.pixel_box(box)
        self.image[top:bottom, left:right] = colour

    def outline(self, box, colour, width=1):
        left, top, right, bottom = self.pixel_box(box)
        self.image[top:top + width, left:right] = colour
        self.image[bottom - width:bottom, left:right] = colour
        self.image[top:bottom, left:left + width] = colour
        self.image[top:bottom, right - width:right] = colour


def paint_density(canvas, box, density, bin_size, origin, matrix=None, offset=None):
    """Density bins of a level over the pixels of its box, mapped back through its placement."""
    (left, top, right, bottom), xs, ys = canvas.centres(box)
    grid_x, grid_y = np.meshgrid(xs, ys)
    if matrix is not None:
        local = matrix.T @ np.stack([grid_x.ravel() - offset[0], grid_y.ravel() - offset[1]])
        grid_x, grid_y = local[0].reshape(grid_x.shape), local[1].reshape(grid_y.shape)
    row = np.clip(((grid_y - origin[1]) / bin_size[1]).astype(int), 0, density.shape[0] - 1)
    column = np.clip(((grid_x - origin[0]) / bin_size[0]).astype(int), 0, density.shape[1] - 1)
    canvas.image[top:bottom, left:right] = colour_of(density[row, column])


def edge_of(pin, die):
    distances = {"south": pin["y"] - die[1], "north": die[3] - pin["y"],
                 "west": pin["x"] - die[0], "east": die[2] - pin["x"]}
    edge = min(distances, key=distances.get)
    return edge if -EDGE_TOLERANCE_UM <= distances[edge] <= EDGE_TOLERANCE_UM else None


def paint_pins(canvas, pins, die):
    away = []
    for pin in pins:
        edge = edge_of(pin, die)
        if edge is None:
            away.append(pin["name"])
            continue
        column, row = canvas.column(pin["x"]), canvas.row(pin["y"])
        if edge == "south":
            canvas.image[canvas.row(die[1]) + 1:canvas.row(die[1]) + 1 + TICK_PX, column] = PIN_TICK
        elif edge == "north":
            canvas.image[canvas.row(die[3]) - TICK_PX:canvas.row(die[3]), column] = PIN_TICK
        elif edge == "west":
            canvas.image[row, canvas.column(die[0]) - TICK_PX:canvas.column(die[0])] = PIN_TICK
        else:
            canvas.image[row, canvas.column(die[2]) + 1:canvas.column(die[2]) + 1 + TICK_PX] = PIN_TICK
    if away:
        raise DrawError(f"{len(away)} signal pins are not on a die edge, such as {away[:3]}")


def write_png(path, image):
    height, width, _ = image.shape
    rows = image.reshape(height, width * 3).astype(np.int16)

    # each row takes whichever of no filter, sub and up leaves the smallest residues
    sub = rows.copy()
    sub[:, 3:] -= rows[:, :-3]
    up = rows.copy()
    up[1:] -= rows[:-1]
    choices = np.stack([rows, sub, up]) & 0xFF
    cost = np.minimum(choices, 256 - choices).sum(axis=2)
    best = cost.argmin(axis=0)
    filtered = choices[best, np.arange(height)].astype(np.uint8)
    raw = np.concatenate([best.astype(np.uint8)[:, None], filtered], axis=1).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def draw(args):
    masters = Masters(args.lefs)
    top = Level(args.def_file)
    blocks = {}
    for pair in args.block:
        name, _, path = pair.partition("=")
        if not path:
            raise DrawError(f"--block wants NAME=DEF, not '{pair}'")
        blocks[name] = Level(path)

    # every master must be known, since an unknown one would be left out of the picture
    for level in [top] + list(blocks.values()):
        unknown = sorted({component["master"] for component in level.components
                          if component["master"] not in masters.size
                          and (level is not top or component["master"] not in blocks)})
        if unknown:
            raise DrawError(f"{level.path}: no LEF gives the size of {', '.join(unknown[:5])}")
        other = sorted({masters.kind.get(component["master"], "") for component in level.components
                        if component["master"] in masters.size} - {""})
        other = [kind for kind in other if not kind.startswith(("CORE", "BLOCK"))]
        if other:
            raise DrawError(f"{level.path}: no way to draw masters of class {', '.join(other)}")

    canvas = Canvas(top.die, args.width)
    top_density, bin_size, top_cells = density_map(top, masters, args.bin)
    paint_density(canvas, top.die, top_density, bin_size, top.die[:2])
    cells = top_cells
    densities = [top_density]

    macros = []
    outlines = []
    block_maps = {name: density_map(level, masters, args.bin) for name, level in blocks.items()}
    for component in top.components:
        master = component["master"]
        if master in blocks:
            level = blocks[master]
            width, height = level.die[2] - level.die[0], level.die[3] - level.die[1]
            matrix, offset, box = placed_box(component, width, height)
            offset = offset - matrix @ np.array(level.die[:2])
            density, block_bins, block_cells = block_maps[master]
            paint_density(canvas, box, density, block_bins, level.die[:2], matrix, offset)
            cells += block_cells
            densities.append(density)
            outlines.append((component["name"], box))
            for inner in level.components:
                if masters.kind.get(inner["master"], "").startswith("BLOCK"):
                    _, _, local = placed_box(inner, *masters.size[inner["master"]])
                    corners = matrix @ np.array([[local[0], local[2]], [local[1], local[3]]]) + offset[:, None]
                    macros.append((f"{component['name']}/{inner['name']}",
                                   (corners[0].min(), corners[1].min(), corners[0].max(), corners[1].max())))
        elif masters.kind.get(master, "").startswith("BLOCK"):
            macros.append((component["name"], placed_box(component, *masters.size[master])[2]))

    # every macro and block stays within the die
    die = top.die
    outside = [name for name, box in macros + outlines
               if box[0] < die[0] - 1e-3 or box[1] < die[1] - 1e-3 or box[2] > die[2] + 1e-3 or box[3] > die[3] + 1e-3]
    if outside:
        raise DrawError(f"outside the die: {', '.join(outside[:5])}")
    if args.macros is not None and len(macros) != args.macros:
        raise DrawError(f"{len(macros)} macros drawn, {args.macros} expected")

    for _, box in macros:
        canvas.fill(box, MACRO_FILL)
        canvas.outline(box, MACRO_EDGE)
    for _, box in outlines:
        canvas.outline(box, BLOCK_EDGE, 2)
    canvas.outline(die, DIE_EDGE)
    paint_pins(canvas, top.pins, die)

    write_png(args.out, canvas.image)
    peak = max(float(density.max()) for density in densities)
    height_px, width_px, _ = canvas.image.shape
    print(f"picture: {top.design} {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(outlines)} blocks, "
          f"{len(macros)} macros, {cells} cells, {len(top.pins)} signal pins on the edges")
    print(f"picture: bins {bin_size[0]:.3f} x {bin_size[1]:.3f} um, densest bin {peak:.2f}; "
          f"{args.out} {width_px} x {height_px} px, {os.path.getsize(args.out) // 1024} KB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block drawn from its own DEF inside each of its instances")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=2.16, help="density bin in um, rounded to whole rows")
    parser.add_argument("--macros", type=int, help="number of macros that the picture must show")
    args = parser.parse_args()
    try:
        draw(args)
    except DrawError as error:
        print(f"picture: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

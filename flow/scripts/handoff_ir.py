#!/usr/bin/env python3
"""usage: handoff_ir.py report --level LEVEL --workload NAME --ir-dir DIR -o TEXT
       handoff_ir.py map --level LEVEL --workload NAME --ir-dir DIR --def DEF --lefs LEF... -o PNG"""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
FIELDS = {"Net": "net", "Total power": "power", "Supply voltage": "supply", "Worstcase voltage": "worst_voltage",
          "Average IR drop": "average", "Worstcase IR drop": "worst", "Percentage drop": "percent"}
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WORKLOADS = {"func": "functional workload", "shift": "shift workload"}


def fail(message):
    print(f"handoff ir: FAIL: {message}")
    sys.exit(1)


def require(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("missing input " + ", ".join(missing))


def read_log(path):
    """The figures of the analysis log, and the lines of its IR report."""
    figures = {}
    block = []
    inside = False
    for line in open(path):
        text = line.rstrip("\n")
        if text.startswith("########## IR report"):
            inside = True
        if inside:
            block.append(text)
            match = re.match(r"^(\w[\w ]*?)\s*:\s*(\S+)", text)
            if match and match.group(1) in FIELDS:
                key = FIELDS[match.group(1)]
                if key == "net":
                    figures[key] = match.group(2)
                else:
                    try:
                        figures[key] = float(match.group(2))
                    except ValueError:
                        fail(f"{path}: cannot read '{text}'")
            if text.startswith("######") and len(block) > 1 and "IR report" not in text:
                inside = False
    missing = [name for name, key in FIELDS.items() if key not in figures]
    if missing:
        fail(f"{path} gives no {', '.join(missing)}")
    return figures, block


def voltages(path):
    """Rows of the voltage file as (instance, layer, x, y, volts), read one at a time."""
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path} starts with {header}, not {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path}:{number} has {len(row)} fields, not {len(HEADER)}")
            try:
                yield row[0], row[2], float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number} cannot be read: {','.join(row)}")


def rail_drop(rail, supply, volts):
    return supply - volts if rail == "VDD" else volts


def analyse(ir_dir):
    """Figures of both rails: the log's, and the worst point of the voltage file, which must agree."""
    paths = [os.path.join(ir_dir, f"{rail}.{kind}") for rail in RAILS for kind in ("log", "voltage.csv")]
    require(paths)
    rails = {}
    for rail in RAILS:
        log = os.path.join(ir_dir, f"{rail}.log")
        figures, block = read_log(log)
        if figures["net"] != rail:
            fail(f"{log} reports net {figures['net']}, not {rail}")
        rails[rail] = {"figures": figures, "block": block}
    nominal = rails["VDD"]["figures"]["supply"]
    if nominal <= 0:
        fail(f"{ir_dir}/VDD.log gives a supply of {nominal} V")

    for rail in RAILS:
        data = rails[rail]
        path = os.path.join(ir_dir, f"{rail}.voltage.csv")
        supply = data["figures"]["supply"]
        worst = None
        count = 0
        ties = []
        for instance, layer, x, y, volts in voltages(path):
            count += 1
            drop = rail_drop(rail, supply, volts)
            if worst is None or drop > worst[0]:
                worst = (drop, instance, layer, x, y)
                ties = []
            elif drop == worst[0]:
                ties.append(instance)
        if worst is None:
            fail(f"{path} holds no point")
        logged = data["figures"]["worst"]
        # the log gives three significant digits
        if abs(worst[0] - logged) > 0.006 * abs(logged) + 1e-7:
            fail(f"{rail}: the worst drop of {path} is {worst[0] * 1e3:.3f} mV, the log gives {logged * 1e3:.3f} mV")
        percent = 100 * worst[0] / nominal
        if abs(percent - data["figures"]["percent"]) > 0.01:
            fail(f"{rail}: {percent:.3f}% of {nominal} V from the voltage file, the log gives "
                 f"{data['figures']['percent']}%")
        data.update(worst=worst, percent=percent, points=count, ties=ties)
    return nominal, rails


def report(args):
    nominal, rails = analyse(args.ir_dir)
    worst_rail = max(RAILS, key=lambda rail: rails[rail]["worst"][0])
    power = rails["VDD"]["figures"]["power"]
    lines = [f"{args.level}, {WORKLOADS[args.workload]}: static IR drop from the sign-off run in {args.ir_dir}",
             f"supply {nominal:.3f} V, {power * 1e3:.1f} mW in the analysis",
             "",
             f"{'rail':<4}  {'worst drop':>10}  {'of ' + format(nominal, 'g') + ' V':>8}  {'average':>8}  "
             f"{'worst point (um)':<18}  {'layer':<5}  instance"]
    for rail in RAILS:
        data = rails[rail]
        drop, instance, layer, x, y = data["worst"]
        point = f"{x:.3f}, {y:.3f}"
        lines.append(f"{rail:<4}  {drop * 1e3:>7.3f} mV  {data['percent']:>7.2f}%  "
                     f"{data['figures']['average'] * 1e3:>5.2f} mV  {point:<18}  {layer:<5}  {instance}")
    drop, instance, layer, x, y = rails[worst_rail]["worst"]
    lines += ["",
              f"worst rail {worst_rail}: {drop * 1e3:.3f} mV, {rails[worst_rail]['percent']:.2f}% of {nominal:g} V, "
              f"at ({x:.3f}, {y:.3f}) um on {layer}, {instance}"]
    for rail in RAILS:
        ties = rails[rail]["ties"]
        if ties:
            names = ", ".join(ties[:3]) + (", ..." if len(ties) > 3 else "")
            lines.append(f"{rail}: {len(ties)} more point{'s' if len(ties) > 1 else ''} at the same drop, {names}")
    for rail in RAILS:
        lines += ["", f"sign-off report, {rail} ({rails[rail]['points']} points in {rail}.voltage.csv):"]
        lines += ["  " + line for line in rails[rail]["block"]]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("", 3)]))
    print(f"handoff ir: pass, {args.level} {args.workload}: worst {worst_rail} {drop * 1e3:.2f} mV "
          f"({rails[worst_rail]['percent']:.2f}%); {args.output}")


# 5 by 8 glyphs, one row a group, with the baseline under the seventh row
GLYPHS = """
A .###. #...# #...# #...# ##### #...# #...#
B ####. #...# #...# ####. #...# #...# ####.
C .###. #...# #.... #.... #.... #...# .###.
D ####. #...# #...# #...# #...# #...# ####.
E ##### #.... #.... ####. #.... #.... #####
F ##### #.... #.... ####. #.... #.... #....
G .###. #...# #.... #.### #...# #...# .####
H #...# #...# #...# ##### #...# #...# #...#
I .###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.
J ..### ...#. ...#. ...#. ...#. #..#. .##..
K #...# #..#. #.#.. ##... #.#.. #..#. #...#
L #.... #.... #.... #.... #.... #.... #####
M #...# ##.## #.#.# #.#.# #...# #...# #...#
N #...# #...# ##..# #.#.# #..## #...# #...#
O .###. #...# #...# #...# #...# #...# .###.
P ####. #...# #...# ####. #.... #.... #....
Q .###. #...# #...# #...# #.#.# #..#. .##.#
R ####. #...# #...# ####. #.#.. #..#. #...#
S .#### #.... #.... .###. ....# ....# ####.
T ##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..
U #...# #...# #...# #...# #...# #...# .###.
V #...# #...# #...# .#.#. .#.#. ..#.. ..#..
W #...# #...# #...# #.#.# #.#.# #.#.# .#.#.
X #...# #...# .#.#. ..#.. .#.#. #...# #...#
Y #...# #...# .#.#. ..#.. ..#.. ..#.. ..#..
Z ##### ....# ...#. ..#.. .#... #.... #####
a ..... ..... .###. ....# .#### #...# .####
b #.... #.... #.##. ##..# #...# #...# ####.
c ..... ..... .###. #.... #.... #...# .###.
d ....# ....# .##.# #..## #...# #...# .####
e ..... ..... .###. #...# ##### #.... .###.
f ..##. .#..# .#... ###.. .#... .#... .#...
g ..... ..... .#### #...# #...# .#### ....# .###.
h #.... #.... #.##. ##..# #...# #...# #...#
i ..#.. ..... .##.. ..#.. ..#.. ..#.. .###.
j ...#. ..... ..##. ...#. ...#. ...#. #..#. .##..
k #.... #.... #..#. #.#.. ##... #.#.. #..#.
l .##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.
m ..... ..... ##.#. #.#.# #.#.# #...# #...#
n ..... ..... #.##. ##..# #...# #...# #...#
o ..... ..... .###. #...# #...# #...# .###.
p ..... ..... ####. #...# #...# ####. #.... #....
q ..... ..... .#### #...# #...# .#### ....# ....#
r ..... ..... #.##. ##..# #.... #.... #....
s ..... ..... .###. #.... .###. ....# ####.
t .#... .#... ###.. .#... .#... .#..# ..##.
u ..... ..... #...# #...# #...# #..## .##.#
v ..... ..... #...# #...# .#.#. .#.#. ..#..
w ..... ..... #...# #...# #.#.# #.#.# .#.#.
x ..... ..... #...# .#.#. ..#.. .#.#. #...#
y ..... ..... #...# #...# #...# .#### ....# .###.
z ..... ..... ##### ...#. ..#.. .#... #####
0 .###. #...# #..## #.#.# ##..# #...# .###.
1 ..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.
2 .###. #...# ....# ...#. ..#.. .#... #####
3 ##### ...#. ..#.. ...#. ....# #...# .###.
4 ...#. ..##. .#.#. #..#. ##### ...#. ...#.
5 ##### #.... ####. ....# ....# #...# .###.
6 ..##. .#... #.... ####. #...# #...# .###.
7 ##### ....# ...#. ..#.. .#... .#... .#...
8 .###. #...# #...# .###. #...# #...# .###.
9 .###. #...# #...# .#### ....# ...#. .##..
. ..... ..... ..... ..... ..... .##.. .##..
, ..... ..... ..... ..... .##.. .##.. ..#.. .#...
% ##... ##..# ...#. ..#.. .#... #..## ...##
( ...#. ..#.. .#... .#... .#... ..#.. ...#.
) .#... ..#.. ...#. ...#. ...#. ..#.. .#...
_ ..... ..... ..... ..... ..... ..... ..... #####
- ..... ..... ..... ##### ..... ..... .....
: ..... .##.. .##.. ..... .##.. .##.. .....
; ..... .##.. .##.. ..... .##.. .##.. ..#.. .#...
/ ..... ....# ...#. ..#.. .#... #.... .....
"""
FONT = {line[0]: line[2:].split() for line in GLYPHS.strip("\n").split("\n")}
FONT[" "] = []

# colour scale from low to high drop
SCALE = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
EMPTY = (200, 200, 200)
INK = (0, 0, 0)
OUTLINE = (90, 90, 90)
TEXT_SCALE = 2
MAP_WIDTH = 720


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = (y * self.width + x) * 3
            self.pixels[at:at + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, filled=True):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if filled or x in (x0, x1) or y in (y0, y1):
                    self.put(x, y, colour)

    def text(self, x, y, words, colour=INK):
        for char in words:
            glyph = FONT.get(char)
            if glyph is None:
                fail(f"no glyph for '{char}' in the picture's text")
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.box(x + column * TEXT_SCALE, y + row * TEXT_SCALE,
                                 x + (column + 1) * TEXT_SCALE - 1, y + (row + 1) * TEXT_SCALE - 1, colour)
            x += 6 * TEXT_SCALE

    def save(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(words):
    return len(words) * 6 * TEXT_SCALE


def colour_of(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    low = min(int(fraction), len(SCALE) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(SCALE[low], SCALE[low + 1]))


def block_sizes(paths):
    """Width and height of every LEF macro of class BLOCK, in microns."""
    sizes = {}
    blocks = set()
    macro = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "CLASS" and macro and words[1:2] == ["BLOCK"]:
                blocks.add(macro)
            elif words[0] == "SIZE" and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return {macro: size for macro, size in sizes.items() if macro in blocks}


def read_def(path, sizes):
    """Die area and the outlines of the blocks placed in it, in microns."""
    units = die = None
    outlines = []
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    die = numbers[:4]
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            statement = ""
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                outlines.append((match.group(1), x, y, x + width, y + height))
        else:
            fail(f"{path} ends before the end of its components")
    if units is None or die is None or len(die) != 4:
        fail(f"{path} gives no units or die area")
    return [value / units for value in die], outlines


def nice_step(top):
    for step in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50):
        if top / step <= 8:
            return step
    return 100


def drop_map(args):
    nominal, rails = analyse(args.ir_dir)
    require([args.def_file] + args.lefs)
    rail = max(RAILS, key=lambda name: rails[name]["worst"][0])
    (x0, y0, x1, y1), outlines = read_def(args.def_file, block_sizes(args.lefs))
    width_um, height_um = x1 - x0, y1 - y0
    map_height = round(MAP_WIDTH * height_um / width_um)
    supply = rails[rail]["figures"]["supply"]

    # the worst drop in each pixel
    worst = [[None] * MAP_WIDTH for _ in range(map_height)]
    for _, _, x, y, volts in voltages(os.path.join(args.ir_dir, f"{rail}.voltage.csv")):
        column = min(max(int((x - x0) / width_um * MAP_WIDTH), 0), MAP_WIDTH - 1)
        row = min(max(int((y1 - y) / height_um * map_height), 0), map_height - 1)
        drop = rail_drop(rail, supply, volts) * 1e3
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    top = rails[rail]["worst"][0] * 1e3

    margin = 10
    line = 8 * TEXT_SCALE + 6
    left, upper = margin, margin + line + 4
    bar_left = left + MAP_WIDTH + 20
    step = nice_step(top)
    ticks = [index * step for index in range(int(top / step + 1e-9) + 1)]
    labels = [f"{tick:g}" for tick in ticks]
    drop, instance, _, x, y = rails[rail]["worst"]
    title = f"{args.level}: {rail} drop, {WORKLOADS[args.workload]}"
    caption = [f"worst {drop * 1e3:.2f} mV ({rails[rail]['percent']:.2f}% of {nominal:g} V) at {x:.1f}, {y:.1f} um, "
               f"{instance}",
               f"die {width_um:.1f} x {height_um:.1f} um; gray: no cell of this level (blocks and macros)"]
    width = max(bar_left + 16 + 8 + max(text_width(label) for label in labels + ["mV"]),
                margin + max(text_width(text) for text in caption + [title])) + margin
    height = upper + map_height + 10 + len(caption) * line + margin
    canvas = Canvas(width, height)

    canvas.text(left, margin, title)
    for row in range(map_height):
        for column in range(MAP_WIDTH):
            value = worst[row][column]
            canvas.put(left + column, upper + row, EMPTY if value is None else colour_of(value / top))
    for name, bx0, by0, bx1, by1 in outlines:
        px0 = left + round((bx0 - x0) / width_um * MAP_WIDTH)
        px1 = left + round((bx1 - x0) / width_um * MAP_WIDTH) - 1
        py0 = upper + round((y1 - by1) / height_um * map_height)
        py1 = upper + round((y1 - by0) / height_um * map_height) - 1
        canvas.box(px0, py0, px1, py1, OUTLINE, filled=False)
        if text_width(name) < px1 - px0 - 8 and py1 - py0 > 8 * TEXT_SCALE + 8:
            canvas.text((px0 + px1 - text_width(name)) // 2, (py0 + py1 - 7 * TEXT_SCALE) // 2, name, OUTLINE)
    canvas.box(left - 1, upper - 1, left + MAP_WIDTH, upper + map_height, INK, filled=False)

    # worst point
    wx = left + min(int((x - x0) / width_um * MAP_WIDTH), MAP_WIDTH - 1)
    wy = upper + min(int((y1 - y) / height_um * map_height), map_height - 1)
    canvas.box(wx - 5, wy - 5, wx + 5, wy + 5, INK, filled=False)
    canvas.box(wx - 4, wy - 4, wx + 4, wy + 4, (255, 255, 255), filled=False)

    # scale
    for row in range(map_height):
        canvas.box(bar_left, upper + row, bar_left + 15, upper + row, colour_of(1 - row / max(map_height - 1, 1)))
    canvas.box(bar_left - 1, upper - 1, bar_left + 16, upper + map_height, INK, filled=False)
    for tick, label in zip(ticks, labels):
        ty = upper + round((1 - tick / top) * (map_height - 1))
        canvas.box(bar_left + 16, ty, bar_left + 20, ty, INK)
        canvas.text(bar_left + 24, min(max(ty - 3 * TEXT_SCALE, upper), upper + map_height - 7 * TEXT_SCALE), label)
    canvas.text(bar_left, upper - line, "mV")

    for index, text in enumerate(caption):
        canvas.text(left, upper + map_height + 10 + index * line, text)
    canvas.save(args.output)
    print(f"handoff ir: pass, {args.level} {args.workload}: drop map of {rail}, 0 to {top:.2f} mV, "
          f"{len(outlines)} blocks outlined; {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("report", "map"):
        step = commands.add_parser(name)
        step.add_argument("--level", required=True)
        step.add_argument("--workload", required=True, choices=sorted(WORKLOADS))
        step.add_argument("--ir-dir", required=True)
        step.add_argument("-o", "--output", required=True)
        if name == "map":
            step.add_argument("--def", dest="def_file", required=True)
            step.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "report":
        report(args)
    else:
        drop_map(args)


if __name__ == "__main__":
    main()

"""Print the global router's congestion report as a map of overflow over the die."""

import argparse
import collections
import re

ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n.*?\n\s*comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
SHADES = " .:-=+*#%@"


def read_report(path):
    with open(path) as report:
        text = report.read()
    for match in ENTRY.finditer(text):
        kind, capacity, usage, overflow = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        x0, y0, x1, y1 = (float(value) for value in match.groups()[4:])
        yield kind, capacity, usage, overflow, (x0 + x1) / 2, (y0 + y1) / 2


def die_size(def_file):
    units = None
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise SystemExit(f"congestion_map: no die area in {def_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the level, for the die size")
    parser.add_argument("--columns", type=int, default=100)
    args = parser.parse_args()
    args.width, args.height = die_size(args.def_file)

    # a cell of the map is about twice as tall as it is wide on a terminal
    cell = args.width / args.columns
    rows = max(1, round(args.height / (2 * cell)))
    grid = collections.Counter()
    kinds = collections.Counter()
    blocked = 0
    for kind, capacity, usage, overflow, x, y in read_report(args.report):
        column = min(args.columns - 1, max(0, int(x / cell)))
        row = min(rows - 1, max(0, int(y / (2 * cell))))
        grid[row, column] += overflow
        kinds[kind] += overflow
        if capacity == 0:
            blocked += overflow

    peak = max(grid.values(), default=0)
    print(f"overflow by direction: {dict(kinds)}; on edges without capacity: {blocked}")
    print(f"one character is {cell:.1f} x {2 * cell:.1f} um; '@' is {peak} tracks, north at the top")
    for row in reversed(range(rows)):
        line = ""
        for column in range(args.columns):
            value = grid[row, column]
            line += SHADES[0] if value == 0 else SHADES[1 + min(len(SHADES) - 2, (len(SHADES) - 2) * value // max(peak, 1))]
        print(f"{row * 2 * cell:6.1f} |{line}|")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""usage: check_floorplan.py --level LEVEL --def DEF --settings SETUP.tcl --lefs LEF... [options]"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from chain_map import read_chain_map

# DEF orientations by the names the flow scripts use
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# targets of the specification
UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE_PCT = 1.5
CHAIN_BALANCE_PCT = 5.0
CHAINS = 16
CHANNEL_MAX_UM = 8.0
TOP_LAYER = {"vrf_part": "M6", "seafarer_vrf": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def read_settings(path):
    """Plain 'set name value' lines of a level's setup file."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units, "orient": ORIENT[orient]})
        elif statement.strip().startswith("-"):
            components.append({"name": statement.split()[1], "master": statement.split()[2], "status": "UNPLACED"})
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins.append({"name": name.group(1), "layer": layer.group(1) if layer else None,
                     "x": int(place.group(1)) / units if place else None,
                     "y": int(place.group(2)) / units if place else None})
    supply_layers = set(re.findall(r"\+ LAYER (M\d)", "".join(
        statement for statement in section.group(1).split(";") if "+ SPECIAL" in statement)))
    return die, components, pins, supply_layers


def synthesized_area(folder):
    """Area of the synthesized netlist, macros included, and its port bits."""
    area = float(re.search(r"^area ([\d.]+)", open(f"{folder}/results.txt").read(), re.M).group(1))
    port_bits = int(re.search(r"^\s*(\d+)\s+-\s+port bits", open(f"{folder}/cells.txt").read(), re.M).group(1))
    return area, port_bits


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"bottom": abs(pin["y"] - y0), "top": abs(pin["y"] - y1),
                 "left": abs(pin["x"] - x0), "right": abs(pin["x"] - x1)}
    return min(distances, key=distances.get)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def cell_area(components, sizes, include_taps=False):
    """Standard cells alone; macros and blocks are taller than a row, and fill only covers
    what is left over once routing is done."""
    area = 0.0
    for component in components:
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if height > 1.0 or component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component["master"].startswith("TAPCELL") and not include_taps:
            continue
        area += width * height
    return area


def check_macros(report, components, sizes, core, settings):
    master = settings["macro_master"][0]
    halo = float(settings["macro_halo"][0])
    macros = [component for component in components if component["master"] == master]
    report.rule("macro count", len(macros) == 16, f"{len(macros)} of {master}")
    faults = []
    boxes = []
    for macro in macros:
        width, height = sizes[master]
        if macro["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes.append(box)
        bank = re.search(r"u_bank(\d)_col(\d)", macro["name"])
        # pins on the macro's west edge face the channel: MY on the left of a column, R0 on the right
        wanted = "MY" if bank and int(bank.group(1)) % 2 == 0 else "R0"
        if macro["orient"] != wanted:
            faults.append(f"{macro['name']} is {macro['orient']}, not {wanted}")
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{macro['name']} is not fixed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{macro['name']} leaves the core")
    report.rule("macro orientation and position", not faults, "; ".join(faults[:6]) or "pin edges face their channels")

    # keep-out: no standard cell within the halo of a macro
    intruders = []
    for component in components:
        if component["master"] == master or "x" not in component:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        for box in boxes:
            if (component["x"] < box[2] + halo - 1e-6 and component["x"] + width > box[0] - halo + 1e-6 and
                    component["y"] < box[3] + halo - 1e-6 and component["y"] + height > box[1] - halo + 1e-6):
                intruders.append(component["name"])
                break
    report.rule("macro keep-out", not intruders,
                f"{len(intruders)} cells within {halo} um, such as {intruders[:3]}" if intruders
                else f"no cell within {halo} um of a macro")
    return boxes


def check_partition_pins(report, pins, die, core, settings):
    columns = int(settings["columns"][0])
    pitch = (core[2] - core[0]) / columns
    top_layer = LAYER_ORDER.index(TOP_LAYER["vrf_part"])
    sides = defaultdict(list)
    for pin in pins:
        if pin["x"] is None:
            sides["unplaced"].append(pin["name"])
            continue
        edge = edge_of(pin, die)
        name = pin["name"]
        if re.match(r"(opnd_x|opnd_y|res_x|res_y)\d?\[", name):
            lane = bit(name) // 32
            column = lane // 2
            low, high = core[0] + column * pitch - 1.0, core[0] + (column + 1) * pitch + 1.0
            if edge != "bottom":
                sides["south data off the south edge"].append(name)
            elif not low <= pin["x"] <= high:
                sides["south data outside its lane column"].append(name)
            if pin["layer"] not in ("M3", "M5"):
                sides["south data not on M3 or M5"].append(name)
        elif name.startswith("opnd_"):
            if edge != "bottom":
                sides["operand control off the south edge"].append(name)
        elif name.startswith("lr_data"):
            column = bit(name) // 64
            low, high = core[0] + column * pitch, core[0] + (column + 1) * pitch
            if edge != "top" or not low <= pin["x"] <= high:
                sides["load-return data not above its column"].append(name)
        elif name.startswith("scan_in"):
            if edge != "left":
                sides["scan input off the west edge"].append(name)
        elif name.startswith("scan_out"):
            if edge != "right":
                sides["scan output off the east edge"].append(name)
        else:
            middle = (die[0] + die[2]) / 2
            if edge != "top" or abs(pin["x"] - middle) > 0.25 * (die[2] - die[0]):
                sides["control away from the middle of the north edge"].append(name)
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top_layer:
            sides["pin above the top routing layer"].append(name)
    detail = "; ".join(f"{kind}: {len(names)} such as {names[:2]}" for kind, names in sides.items())
    report.rule("pin sides", not sides, detail or f"{len(pins)} pins on their edges and columns")


def check_top(report, components, pins, die, core, sizes, settings, partition_def):
    width, height = die[2] - die[0], die[3] - die[1]
    report.rule("die shape", 2.8 <= width / height <= 3.2, f"{width:.1f} x {height:.1f} um, {width / height:.2f}:1")

    master = settings["partition_master"][0]
    parts = sorted((c for c in components if c["master"] == master), key=lambda c: c["x"])
    names = [c["name"] for c in parts]
    part_width, part_height = sizes[master]
    faults = []
    if names != [f"u_part{index}" for index in range(4)]:
        faults.append(f"partitions from west to east are {names}")
    if len({c["y"] for c in parts}) != 1:
        faults.append("partitions are not in one row")
    for part in parts:
        if part["orient"] != "R0":
            faults.append(f"{part['name']} is {part['orient']}")
        if not 3.0 <= part["y"] - die[1] <= 6.0:
            faults.append(f"{part['name']} stands {part['y'] - die[1]:.2f} um above the south edge")
    channels = [right["x"] - left["x"] - part_width for left, right in zip(parts, parts[1:])]
    if channels and max(channels) > CHANNEL_MAX_UM:
        faults.append(f"channels of {max(channels):.2f} um")
    report.rule("partitions", not faults, "; ".join(faults) or
                f"in a row {parts[0]['y'] - die[1]:.2f} um above the south edge, channels of "
                f"{min(channels):.3f} um")

    macro = settings["macro_master"][0]
    macros = sorted((c for c in components if c["master"] == macro), key=lambda c: c["x"])
    part_top = parts[0]["y"] + part_height
    middle = (die[0] + die[2]) / 2
    faults = []
    for item, wanted in zip(macros, ["MY", "R0"]):
        if item["orient"] != wanted:
            faults.append(f"{item['name']} is {item['orient']}, not {wanted}")
        if item["y"] < part_top or abs(item["x"] - middle) > 0.1 * width:
            faults.append(f"{item['name']} is not in the middle of the north strip")
    report.rule("pair-buffer macros", len(macros) == 2 and not faults, "; ".join(faults) or
                "upright in the middle of the north strip, facing each other")

    sides = defaultdict(list)
    part_range = {int(p["name"][-1]): (p["x"], p["x"] + part_width) for p in parts}
    for pin in pins:
        if pin["x"] is None:
            sides["unplaced"].append(pin["name"])
            continue
        name = pin["name"]
        edge = edge_of(pin, die)
        match = re.match(r"(opnd|res)_p(\d)_", name)
        if match:
            low, high = part_range[int(match.group(2))]
            if edge != "bottom" or not low <= pin["x"] <= high:
                sides["south ports not under their partition"].append(name)
        elif name.startswith(("lr_data", "lr_mask")):
            index = bit(name) // (256 if name.startswith("lr_data") else 8)
            low, high = part_range[index]
            if edge != "top" or not low <= pin["x"] <= high:
                sides["load-return pins not above their partition"].append(name)
        elif name.startswith(("ahb_", "hclk", "hresetn", "test_", "scan_")):
            if edge != "left":
                sides["AHB or test pins off the west edge"].append(name)
        elif edge != "top":
            sides["north pins off the north edge"].append(name)
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(TOP_LAYER["seafarer_vrf"]):
            sides["pin above the top routing layer"].append(name)
    detail = "; ".join(f"{kind}: {len(found)} such as {found[:2]}" for kind, found in sides.items())
    report.rule("pin sides", not sides, detail or f"{len(pins)} pins on their edges")

    # every standard cell of both levels and all 66 macros over the top's core
    _, part_components, _, _ = def_sections(partition_def)
    part_cells = cell_area(part_components, sizes, include_taps=True)
    top_cells = cell_area(components, sizes, include_taps=True)
    macro_area = 66 * sizes[macro][0] * sizes[macro][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (4 * part_cells + top_cells + macro_area) / core_area
    report.rule("block utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{utilization:.1f}% ({top_cells:.0f} um2 of the top's cells, 4 x {part_cells:.0f} of the "
                f"partitions', {macro_area:.0f} of macros over {core_area:.0f})")


def check_chains(report, path, levels):
    try:
        chains = read_chain_map(path)
    except ValueError as error:
        report.rule("chain map", False, str(error))
        return
    lengths = Counter({chain: sum(element["cell"].startswith("SDF") for element in elements)
                       for chain, elements in chains.items()})
    ends = {chain: elements[-1]["cell"] for chain, elements in chains.items()}
    report.rule("chain count", len(lengths) == CHAINS, f"{len(lengths)} chains")
    if lengths:
        spread = 100.0 * (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
        report.rule("chain balance", spread <= CHAIN_BALANCE_PCT,
                    f"{min(lengths.values())} to {max(lengths.values())} flops, {spread:.2f}% apart")
    latches = [chain for chain, cell in ends.items() if not cell.startswith("DLL")]
    report.rule("lockup latches", not latches, f"chains {latches} end without one" if latches
                else "every chain ends in a lockup latch")


def check_layers(report, level, settings, supply_layers):
    signal = settings["signal_layers"][0].split("-")
    top = TOP_LAYER[level]
    ok = LAYER_ORDER.index(signal[-1]) <= LAYER_ORDER.index(top)
    report.rule("signal routing layers", ok, f"{settings['signal_layers'][0]}, top layer {top}")
    if level == "vrf_part":
        report.rule("supply pins", supply_layers == {"M6"}, f"on {sorted(supply_layers)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-def", help="the placed partition, for the top's utilization")
    parser.add_argument("--top-synthesis", help="the top's synthesis folder, while the top is not placed")
    parser.add_argument("--top-settings", help="the top's setup file, while the top is not placed")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lefs)
    die, components, pins, supply_layers = def_sections(args.def_file)

    wanted_die = [float(value) for value in settings["die_area"]]
    report.rule("die", all(abs(a - b) < 1e-3 for a, b in zip(die, wanted_die)),
                f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    core = [float(value) for value in settings["core_area"]]
    unplaced = [component["name"] for component in components if component["status"] == "UNPLACED"]
    report.rule("placed", not unplaced, f"{len(unplaced)} unplaced cells" if unplaced else f"{len(components)} instances placed")

    if args.level == "vrf_part":
        check_macros(report, components, sizes, core, settings)
        check_partition_pins(report, pins, die, core, settings)
        own = cell_area(components, sizes, include_taps=True)
        macro_area = 16 * sizes[settings["macro_master"][0]][0] * sizes[settings["macro_master"][0]][1]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        print(f"note  partition: {own:.0f} um2 of cells and {macro_area:.0f} um2 of macros, "
              f"{100 * (own + macro_area) / core_area:.1f}% of its core")
        if args.top_synthesis and args.top_settings:
            top = read_settings(args.top_settings)
            top_core = [float(value) for value in top["core_area"]]
            top_core_area = (top_core[2] - top_core[0]) * (top_core[3] - top_core[1])
            top_area, port_bits = synthesized_area(args.top_synthesis)
            buffer = sizes[top["port_buffer_cell"][0]]
            top_area += port_bits * buffer[0] * buffer[1]
            # Only a note: the clock trees, hold buffers and repairs still to come add 10 to 20% to
            # these areas, and the routed layouts of both levels are judged by the cells check.
            utilization = 100 * (4 * (own + macro_area) + top_area) / top_core_area
            print(f"note  block utilization, estimated: {utilization:.1f}% of the top's core, from four placed "
                  f"partitions and the top as synthesized with a buffer at each port ({top_area:.0f} um2 with "
                  f"its macros)")

    else:
        check_top(report, components, pins, die, core, sizes, settings, args.partition_def)
        intruders = []
        blocks = [c for c in components if sizes.get(c["master"], (0, 0))[1] > 1.0]
        halo = float(settings["partition_halo"][0])
        for component in components:
            width, height = sizes.get(component["master"], (0.0, 0.0))
            if height > 1.0 or "x" not in component:
                continue
            for block in blocks:
                block_width, block_height = sizes[block["master"]]
                if (component["x"] < block["x"] + block_width + halo - 1e-6 and component["x"] + width > block["x"] - halo + 1e-6
                        and component["y"] < block["y"] + block_height + halo - 1e-6
                        and component["y"] + height > block["y"] - halo + 1e-6):
                    intruders.append(component["name"])
                    break
        report.rule("keep-out", not intruders, f"{len(intruders)} cells within {halo} um of a block, such as "
                    f"{intruders[:3]}" if intruders else f"no cell within {halo} um of a partition or macro")

    check_chains(report, args.chains, args.level)
    check_layers(report, args.level, settings, supply_layers)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""usage: check_cells.py --top-def DEF --partition-def DEF --lefs LEF... --floorplan-report FILE"""

import argparse
import os
import re
import sys

from check_floorplan import def_sections, read_lef_sizes
from inputs import described

# limits of the specification
SLVT_SHARE_PCT = 32.0
HOLD_AREA_PCT = 8.0
PARTITIONS = 4

# the floorplan check's rules that hold utilization and channel widths
FLOORPLAN_RULES = {"block utilization": "utilization", "partitions": "channel widths"}

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# hold repair names the buffers that it inserts hold1, hold2 and so on
HOLD_BUFFER = re.compile(r"(^|[./])hold\d+$")


def fail(message):
    print(f"cells: FAIL: {message}")
    sys.exit(1)


def count_cells(path, sizes):
    """Logic cells of one placed level: count, SLVT count, area, and hold buffers with their area."""
    _, components, _, _ = def_sections(path)
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold": 0, "hold_area": 0.0}
    for component in components:
        master = component["master"]
        if master not in sizes:
            fail(f"{path}: no LEF gives the size of {master}")
        width, height = sizes[master]
        if height > 1.0 or PHYSICAL_ONLY.match(master):
            continue
        figures["cells"] += 1
        figures["area"] += width * height
        if master.endswith("_SL"):
            figures["slvt"] += 1
        if HOLD_BUFFER.search(component["name"]):
            figures["hold"] += 1
            figures["hold_area"] += width * height
    return figures


def floorplan_rules(path):
    verdicts = {}
    for line in open(path):
        match = re.match(r"(pass|FAIL)\s+([^:]+):\s*(.*)$", line.strip())
        if match and match.group(2) in FLOORPLAN_RULES:
            verdicts[match.group(2)] = (match.group(1) == "pass", match.group(3))
    missing = [rule for rule in FLOORPLAN_RULES if rule not in verdicts]
    if missing:
        fail(f"{path} has no rule {', '.join(missing)}, so the floorplan check did not finish")
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--floorplan-report", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.top_def, args.partition_def, args.floorplan_report] + args.lefs
               if not os.path.isfile(path)]
    if missing:
        fail("missing input " + ", ".join(missing))

    print(f"cells: top {described(args.top_def)}")
    print(f"cells: partition {described(args.partition_def)}")
    sizes = read_lef_sizes(args.lefs)
    part = count_cells(args.partition_def, sizes)
    top = count_cells(args.top_def, sizes)
    block = {key: PARTITIONS * part[key] + top[key] for key in part}

    print(f"{'level':<16}{'cells':>8}{'SLVT':>8}{'SLVT %':>8}{'cell area um2':>15}{'hold buffers':>14}"
          f"{'hold area %':>13}")
    for name, figures in (("vrf_part", part), ("seafarer_vrf", top), ("block", block)):
        share = 100.0 * figures["slvt"] / figures["cells"] if figures["cells"] else 0.0
        hold = 100.0 * figures["hold_area"] / figures["area"] if figures["area"] else 0.0
        print(f"{name:<16}{figures['cells']:>8}{figures['slvt']:>8}{share:>8.1f}{figures['area']:>15.1f}"
              f"{figures['hold']:>14}{hold:>13.2f}")
    print(f"note: the block counts {PARTITIONS} copies of the partition, without tap, filler and decap cells")

    if block["cells"] == 0:
        fail("no logic cell in either DEF")
    failures = []
    verdicts = floorplan_rules(args.floorplan_report)
    for rule in FLOORPLAN_RULES:
        passed, detail = verdicts[rule]
        print(f"{'pass' if passed else 'FAIL'}  {FLOORPLAN_RULES[rule]}: {detail}")
        if not passed:
            failures.append(f"{FLOORPLAN_RULES[rule]}: {detail}")
    share = 100.0 * block["slvt"] / block["cells"]
    passed = share <= SLVT_SHARE_PCT
    print(f"{'pass' if passed else 'FAIL'}  SLVT share: {share:.1f}% of cells, at most {SLVT_SHARE_PCT:.0f}%")
    if not passed:
        failures.append(f"SLVT share of {share:.1f}%")
    hold = 100.0 * block["hold_area"] / block["area"]
    passed = hold < HOLD_AREA_PCT
    print(f"{'pass' if passed else 'FAIL'}  hold-buffer area: {hold:.2f}% of cell area, under {HOLD_AREA_PCT:.0f}%")
    if not passed:
        failures.append(f"hold buffers take {hold:.2f}% of cell area")

    if failures:
        fail("; ".join(failures))
    print("cells: pass")


if __name__ == "__main__":
    main()

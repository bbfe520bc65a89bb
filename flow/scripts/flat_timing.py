#!/usr/bin/env python3
"""usage: flat_timing.py FOLDER"""

import os
import re
import sys

from inputs import check_inputs, layout_lines, read_input_line

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
KEYS = ("mode", "corner", "clocks", "unannotated_drivers", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps",
        "hold_tns_ps")

# the timer's slack where nothing is constrained
NO_PATH_PS = 1e20


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    report = {"layouts": {}}
    for line in open(path):
        words = line.split()
        if words[:1] == ["input"]:
            key, layout = read_input_line(words, path)
            report["layouts"][key] = layout
            continue
        if len(words) != 2 or words[0] not in KEYS:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        report[words[0]] = words[1]
    missing = [key for key in KEYS if key not in report]
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)}")
    check_inputs(report["layouts"], path)
    for key in KEYS[3:]:
        if not re.fullmatch(r"-?[\d.]+(e[+-]?\d+)?", report[key]):
            raise ValueError(f"{path}: {key} is '{report[key]}'")
        report[key] = float(report[key])
    return report


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    folder = argv[1]
    failures = []
    reports = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.txt")
            try:
                report = read_report(path)
            except ValueError as error:
                failures.append(str(error))
                continue
            if (report["mode"], report["corner"]) != (mode, corner):
                failures.append(f"{path} is the report of {report['mode']} at {report['corner']}")
                continue
            reports.append(report)
    try:
        for line in layout_lines(reports):
            print(f"flat timing: {line}")
    except ValueError as error:
        failures.append(str(error))

    print(f"{'mode':<9}{'corner':<8}{'clocks':<12}{'setup WNS ps':>13}{'setup TNS ps':>13}"
          f"{'hold WNS ps':>12}{'hold TNS ps':>12}{'unannotated':>12}")
    clocks = set()
    for report in reports:
        mode, corner = report["mode"], report["corner"]
        clocks.add(report["clocks"])
        print(f"{mode:<9}{corner:<8}{report['clocks']:<12}{report['setup_wns_ps']:>13.1f}"
              f"{report['setup_tns_ps']:>13.1f}{report['hold_wns_ps']:>12.1f}{report['hold_tns_ps']:>12.1f}"
              f"{int(report['unannotated_drivers']):>12}")
        for side in ("setup", "hold"):
            slack = report[f"{side}_wns_ps"]
            if slack >= NO_PATH_PS:
                failures.append(f"{mode} {corner}: no {side} path is timed")
            elif slack < 0 or report[f"{side}_tns_ps"] < 0:
                failures.append(f"{mode} {corner}: {side} misses by {-slack:.3f} ps")
    if "ideal" in clocks:
        print("note: ideal clocks, so clock skew and insertion delay are left out")
    for failure in failures:
        print(f"flat timing: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"flat timing: pass in {len(MODES)} modes at {len(CORNERS)} corners")


if __name__ == "__main__":
    main(sys.argv)

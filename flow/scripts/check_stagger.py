#!/usr/bin/env python3
"""usage: check_stagger.py REPORT..."""

import itertools
import os
import re
import sys

from inputs import check_inputs, layout_lines, read_input_line

# limits of the specification
SEPARATION_PS = 500.0
GROUPS = {"scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"}

GROUP = re.compile(r"group (\S+) period_ps (\S+) rise_ps (\S+) early_ps (\S+) late_ps (\S+) registers (\d+)$")
HOLD = re.compile(r"scan_hold worst_ps (\S+) failing (\d+) inputs (\d+) endpoint (\S+)$")


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    report = {"groups": {}, "layouts": {}}
    for line in open(path):
        line = line.strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "input":
            key, layout = read_input_line(words, path)
            report["layouts"][key] = layout
        elif words[0] in ("corner", "clocks") and len(words) == 2:
            report[words[0]] = words[1]
        elif match := GROUP.match(line):
            name = match.group(1)
            period, rise, early, late = (float(value) for value in match.group(2, 3, 4, 5))
            report["groups"][name] = {"period": period, "rise": rise, "early": early, "late": late,
                                      "registers": int(match.group(6))}
        elif match := HOLD.match(line):
            report["hold"] = float(match.group(1))
            report["failing"] = int(match.group(2))
            report["inputs"] = int(match.group(3))
            report["endpoint"] = match.group(4)
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    for key, line in (("corner", "corner"), ("clocks", "clocks"), ("hold", "scan_hold")):
        if key not in report:
            raise ValueError(f"{path} has no {line} line")
    check_inputs(report["layouts"], path)
    if set(report["groups"]) != GROUPS:
        raise ValueError(f"{path} gives groups {sorted(report['groups'])}, not {sorted(GROUPS)}")
    return report


def separation(first, second):
    """Least time between launches of two groups that shift on different edges of one period.
    A group launches between rise + early and rise + late in every period."""
    period = first["period"]
    gap = (second["rise"] - first["rise"]) % period
    forward = gap + second["early"] - first["late"]
    backward = period - gap + first["early"] - second["late"]
    return min(forward, backward)


def main(paths):
    if not paths:
        sys.exit(__doc__)
    failures = []
    rows = []
    for path in paths:
        try:
            report = read_report(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        groups = report["groups"]
        empty = [name for name, group in groups.items() if group["registers"] == 0]
        if empty:
            failures.append(f"{report['corner']}: no register on {', '.join(sorted(empty))}")
        if len({group["period"] for group in groups.values()}) != 1:
            failures.append(f"{report['corner']}: the groups have different periods")
            continue
        closest = min(((separation(groups[a], groups[b]), a, b)
                       for a, b in itertools.combinations(sorted(groups), 2)))
        rows.append((report, closest))
        if closest[0] < 0:
            failures.append(f"{report['corner']}: the launches of {closest[1]} and {closest[2]} overlap by "
                            f"{-closest[0]:.1f} ps")
        elif closest[0] < SEPARATION_PS:
            failures.append(f"{report['corner']}: {closest[1]} and {closest[2]} launch {closest[0]:.1f} ps apart, "
                            f"under {SEPARATION_PS:.0f} ps")
        if report["hold"] < 0:
            failures.append(f"{report['corner']}: shift hold misses by {-report['hold']:.1f} ps at "
                            f"{report['endpoint']}, {report['failing']} scan inputs fail")

    try:
        for line in layout_lines([report for report, _ in rows]):
            print(f"stagger: {line}")
    except ValueError as error:
        failures.append(str(error))
    print(f"{'corner':<7}{'clocks':<12}{'separation ps':>14}  {'closest groups':<28}{'scan hold ps':>13}{'failing':>9}")
    for report, (gap, first, second) in rows:
        print(f"{report['corner']:<7}{report['clocks']:<12}{gap:>14.1f}  {first + ' ' + second:<28}"
              f"{report['hold']:>13.1f}{report['failing']:>9}")
    corners = sorted(report["corner"] for report, _ in rows)
    if not failures and corners != ["FF", "SS"]:
        failures.append(f"corners {corners} given, not SS and FF")
    if any(report["clocks"] != "propagated" for report, _ in rows):
        print("note: ideal clocks, so the separation is that of the group clocks' edges alone")
    for failure in failures:
        print(f"stagger: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"stagger: pass, groups at least {min(gap for _, (gap, _, _) in rows):.1f} ps apart, "
          f"shift hold at least {min(report['hold'] for report, _ in rows):.1f} ps")


if __name__ == "__main__":
    main(sys.argv[1:])

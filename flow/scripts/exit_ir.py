#!/usr/bin/env python3
"""usage: exit_ir.py --run WORKLOAD:LEVEL=DIR... --layout LEVEL=DEF... --limits LEVEL=TOML... --out PART"""

import argparse
import csv
import os
import re
import tomllib

from exit_common import Part, finish, signoff_run

RAILS = ("VDD", "VSS")
WORKLOADS = ("func", "shift")
TOP = "seafarer_vrf"
PARTITION = "vrf_part"

# limits of the specification: static drop on each rail at 1.25 times the workload power
SCALE = 1.25
BLOCK_LIMIT_PCT = 3.0

LOG_FIELDS = {"Total power": "power_w", "Supply voltage": "supply_v", "Worstcase IR drop": "drop_v",
              "Percentage drop": "drop_pct"}
FILLER = re.compile(r"(FILLER|TAP|PHY|DECAP)_")
COUNTED = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


def read_log(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    found = {}
    for line in open(path):
        name, _, value = line.partition(":")
        if name.strip() in LOG_FIELDS:
            found[LOG_FIELDS[name.strip()]] = float(value.split()[0])
    missing = [name for name, key in LOG_FIELDS.items() if key not in found]
    if missing:
        raise ValueError(f"{path} gives no {', '.join(missing)}")
    return found


def worst_point(path, rail, supply):
    """Worst node of a rail in the solver's voltage file: lowest VDD or highest VSS."""
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    worst = None
    rows = 0
    with open(path, newline="") as lines:
        reader = csv.reader(lines)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path} starts with {header}, not the solver's columns")
        for row in reader:
            if len(row) != 6:
                raise ValueError(f"{path}:{rows + 2} cannot be read: {','.join(row)}")
            volts = float(row[5])
            drop = supply - volts if rail == "VDD" else volts
            rows += 1
            # among equal drops, a working cell names the place better than a filler or tap
            if worst is None or drop > worst[0] or (drop == worst[0] and FILLER.match(worst[1])
                                                    and not FILLER.match(row[0])):
                worst = (drop, row[0], row[2], float(row[3]), float(row[4]))
    if worst is None:
        raise ValueError(f"{path} lists no node")
    return worst, rows


def partition_power(top, partition, workload):
    """Why the top's run does not count each partition at the power of the partition's own run of
    the same workload, or None. The first is also the figure's value, the second its limit."""
    counted = [match for note in top["checks"]["power"].get("notes", [])
               if (match := COUNTED.fullmatch(note)) and match.group(1) == PARTITION]
    own = partition.get("figures", {}).get("power_mw")
    if not counted or own is None:
        return None, own, "the power of a partition in the top's run, or of its own run, is not given"
    value = float(counted[0].group(2))
    if abs(value - own) > 0.0005 + 0.0005 * own:
        used = "; ".join(item["text"] for item in top["checks"].get("levels", {}).get("items", []))
        return value, own, f"the top's run counts each {PARTITION} at {value:.3f} mW, where its own {workload} " \
                           f"run gives {own:.3f} mW ({used})"
    return value, own, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs="+", required=True)
    parser.add_argument("--layout", nargs="+", required=True)
    parser.add_argument("--limits", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    runs = dict(item.split("=", 1) for item in args.run)
    layouts = dict(item.split("=", 1) for item in args.layout)
    part = Part("ir")

    limits = {}
    for item in args.limits:
        level, path = item.split("=", 1)
        try:
            limits[level] = tomllib.load(open(path, "rb"))["limits"]["ir_drop_pct"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            part.missing(f"limit.{level}", f"{path}: {error}")

    # whether each run stands for the final layout of its level
    reports = {}
    problems = {}
    for workload in WORKLOADS:
        for level in (TOP, PARTITION):
            folder = runs.get(f"{workload}:{level}")
            if folder is None or level not in layouts:
                reports[workload, level], problems[workload, level] = None, ["no run or layout given"]
            else:
                reports[workload, level], problems[workload, level] = signoff_run(folder, level, layouts[level], "ir")
        top, partition = reports[workload, TOP], reports[workload, PARTITION]
        name = f"{workload}.top.partition_power"
        if not (top and partition):
            part.missing(name, "the run of the top or of the partition has no report")
            continue
        value, own, problem = partition_power(top, partition, workload)
        if value is None:
            part.missing(name, problem)
        else:
            part.figure(name, f"{value:.3f} mW", f"= {own:.3f} mW", problem is None,
                        f"each {PARTITION} in the top's {workload} run, against the partition's own run")
        if problem:
            problems[workload, TOP].append(problem)

    drops = {}
    for workload in WORKLOADS:
        for level in (TOP, PARTITION):
            name = f"{workload}.{'top' if level == TOP else 'partition'}"
            folder = runs.get(f"{workload}:{level}")
            report, trouble = reports[workload, level], problems[workload, level]
            verdict = report.get("verdict", "none") if report else "none"
            part.figure(f"{name}.run", verdict, "PASS", not trouble,
                        f"{folder}: " + ("; ".join(trouble) if trouble else f"read {layouts[level]}"))
            if folder is None or level not in limits:
                continue

            supply = None
            for rail in RAILS:
                base = os.path.join(folder, "ir", rail)
                try:
                    log = read_log(base + ".log")
                    if rail == "VDD":
                        supply = log["supply_v"]
                    if not supply:
                        raise ValueError(f"{folder} gives no VDD supply voltage")
                    (drop, instance, layer, x, y), nodes = worst_point(base + ".voltage.csv", rail, supply)
                except ValueError as error:
                    part.missing(f"{name}.{rail}", str(error))
                    continue

                # the log rounds to three figures; the voltage file must agree with it
                if abs(drop - log["drop_v"]) > 0.005 * log["drop_v"] + 1e-6:
                    part.missing(f"{name}.{rail}", f"worst node {drop * 1e3:.3f} mV in the voltage file, "
                                                   f"{log['drop_v'] * 1e3:.3f} mV in the log")
                    continue
                percent = 100 * drop / supply
                drops[workload, level, rail] = percent
                limit = limits[level] * SCALE
                part.figure(f"{name}.{rail}", f"{SCALE * percent:.3f} %", f"<= {limit:.3f} %",
                            SCALE * percent <= limit and not trouble,
                            f"{percent:.3f} % ({drop * 1e3:.2f} mV) at {log['power_w'] * 1e3:.1f} mW, worst at "
                            f"{instance} ({x:.3f}, {y:.3f}) {layer}, {nodes} nodes"
                            + (", from a run that does not stand" if trouble else ""))

    # the block's drop on a rail is at most the top's plus a partition's
    for workload in WORKLOADS:
        for rail in RAILS:
            pair = [drops.get((workload, level, rail)) for level in (TOP, PARTITION)]
            name = f"{workload}.block.{rail}"
            if None in pair:
                part.missing(name, "the drop of a level was not read")
                continue
            total = SCALE * sum(pair)
            standing = not problems[workload, TOP] and not problems[workload, PARTITION]
            part.figure(name, f"{total:.3f} %", f"<= {BLOCK_LIMIT_PCT:.3f} %", total <= BLOCK_LIMIT_PCT and standing,
                        f"1.25 x (top {pair[0]:.3f} % + partition {pair[1]:.3f} %)"
                        + ("" if standing else ", from a run that does not stand"))

    part.note("sign-off analyses each level at 1.0 times its workload power. Static drop is linear in current, so "
              "each figure at 1.25 times the power is 1.25 times the drop that sign-off found. The level limits "
              "are the locked 1.0x limits times 1.25, and the block adds the worst drops of both levels although "
              "their worst points lie apart")
    finish(part, args.out)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""usage: exit_rate.py prepare --out DIR --bench ROOT --models FILE... --rtl FILE... --netlists FILE...
       exit_rate.py judge --sims DIR --run LEVEL=DIR... --layout LEVEL=DEF... --out PART"""

import argparse
import glob
import os
import re
import sys

from exit_common import Part, finish, signoff_run

# limit of the specification
PAIR_RATE = 0.95

TESTS = ("workload", "splits")
DESIGNS = ("rtl", "block_netlist")
TOP = "seafarer_vrf"
PARTITION = "vrf_part"

RATE = re.compile(r"FIGURE pair_rate ([0-9.]+)$")
SPLITS = re.compile(r"split pairs: (\d+) counted by the block, (\d+) by the rules$")


def prepare(args):
    bench_list = os.path.join(args.bench, "tb", "files.f")
    missing = [path for path in [bench_list] + args.models + args.rtl + args.netlists if not os.path.isfile(path)]
    if missing:
        sys.exit(f"exit rate: FAIL: missing input {', '.join(missing)}")
    bench = [os.path.join(args.bench, line.strip()) for line in open(bench_list) if line.strip()]
    os.makedirs(args.out, exist_ok=True)
    for design, sources in (("rtl", args.rtl), ("block_netlist", args.netlists)):
        for test in TESTS:
            with open(os.path.join(args.out, f"{design}_{test}.f"), "w") as files:
                for source in args.models + sources + bench:
                    files.write(os.path.abspath(source) + "\n")
                files.write(f"+incdir+{os.path.abspath(os.path.join(args.bench, 'tb'))}\n")
                files.write(f"+test={test}\n")
    print(f"exit rate: bench of {bench_list}, {len(args.rtl)} RTL files, netlists {' '.join(args.netlists)}")


def read_run(path):
    """Pair rate or split counts of one bench run, and whether it passed."""
    if not os.path.isfile(path):
        return None, f"missing log {path}"
    rate = splits = None
    passed = False
    for line in open(path):
        line = line.strip()
        if match := RATE.match(line):
            rate = float(match.group(1))
        elif match := SPLITS.match(line):
            splits = (int(match.group(1)), int(match.group(2)))
        elif line == "BENCH PASS":
            passed = True
        elif "BENCH FAIL" in line:
            return (rate, splits), line[line.index("BENCH FAIL"):]
    if not passed:
        return (rate, splits), f"{path} ends without BENCH PASS"
    return (rate, splits), None


def judge_runs(part, name, logs, where, stale=()):
    """One figure for each test over a set of runs: the least pair rate, and the split counts.
    A stale run gives its figures, failed."""
    for test in TESTS:
        found = logs.get(test, [])
        label = f"{'pair_rate' if test == 'workload' else 'splits'}.{name}"
        if not found:
            part.missing(label, f"no {test} run in {where}")
            continue
        results = [(path, *read_run(path)) for path in found]
        problems = list(stale) + [f"{os.path.basename(path)}: {problem}" for path, _, problem in results if problem]
        source = f"{len(results)} run{'s' if len(results) > 1 else ''} in {where}"
        if test == "workload":
            rates = [figures[0] for _, figures, _ in results if figures and figures[0] is not None]
            if len(rates) != len(results):
                problems.append("a run printed no pair rate")
            if not rates:
                part.missing(label, "; ".join(problems))
                continue
            part.figure(label, f"{min(rates):.3f}", f">= {PAIR_RATE:.2f}", min(rates) >= PAIR_RATE and not problems,
                        source + (": " + "; ".join(problems) if problems else ""))
        else:
            counts = [figures[1] for _, figures, _ in results if figures and figures[1] is not None]
            if len(counts) != len(results):
                problems.append("a run printed no split count")
            if len(set(counts)) > 1:
                problems.append(f"the runs count differently: {sorted(set(counts))}")
            if not counts:
                part.missing(label, "; ".join(problems))
                continue
            counted, expected = min(counts)
            part.figure(label, f"{counted} of {expected}", "all split", counted == expected and counted > 0
                        and not problems, source + (": " + "; ".join(problems) if problems else ""))


def judge(args):
    runs = dict(item.split("=", 1) for item in args.run)
    layouts = dict(item.split("=", 1) for item in args.layout)
    part = Part("rate")

    # the bench on the RTL and on both final netlists together, in the simulator's four states
    for design in DESIGNS:
        logs = {test: [os.path.join(args.sims, f"{design}_{test}.log")] for test in TESTS}
        judge_runs(part, design, logs, f"the simulator, {args.sims}")

    # sign-off's own runs: the bench on the RTL, and gate simulation of each level's final netlist
    # with the other level as RTL
    for level in (TOP, PARTITION):
        folder = runs.get(level)
        if folder is None or level not in layouts:
            part.missing(f"signoff.{level}", "no run or layout given")
            continue
        report, problems = signoff_run(folder, level, layouts[level], "gatesim", sources=("rtl/", "tb/"))
        if report is None:
            part.missing(f"signoff.{level}", f"{folder}: {'; '.join(problems)}")
            continue
        if level == TOP:
            logs = {test: [os.path.join(folder, "bench", f"run.test={test}.log")] for test in TESTS}
            judge_runs(part, "signoff_rtl", logs, f"{folder}/bench", problems)
        logs = {test: sorted(glob.glob(os.path.join(folder, "gatesim", "final", f"run.test={test}.*.log")))
                for test in TESTS}
        judge_runs(part, f"signoff_{'top' if level == TOP else 'partition'}_netlist", logs,
                   f"{folder}/gatesim/final", problems)
    part.note("sign-off simulates one level's final netlist at a time, with the other level as its RTL, in two "
              "states from several random starts; the simulator runs both final netlists together from x")
    finish(part, args.out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--out", required=True)
    step.add_argument("--bench", required=True)
    step.add_argument("--models", nargs="+", required=True)
    step.add_argument("--rtl", nargs="+", required=True)
    step.add_argument("--netlists", nargs="+", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--sims", required=True)
    step.add_argument("--run", nargs="+", required=True)
    step.add_argument("--layout", nargs="+", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()

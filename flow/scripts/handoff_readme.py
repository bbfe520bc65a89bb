#!/usr/bin/env python3
"""usage: handoff_readme.py --folder DIR --checks DIR --files NAME... -o README"""

import argparse
import csv
import os
import re
import sys
import textwrap

LEVELS = {"seafarer_vrf": "block", "vrf_part": "partition"}
MODES = {"func": "functional", "shift": "shift", "capture": "capture"}
WORKLOADS = {"func": "functional", "shift": "shift"}
CORNERS = ("ss", "tt", "ff")
REFERENCE = re.compile(r"^# (\S+) reaches the reference register (\S+) at (\S+) ps early and (\S+) ps late at (\S+)$")
CHECK = re.compile(r"^(same|FAIL|exception|none)\s+(\S+ -\w+ .*?)\s+"
                   r"(?:project\s+(\S+)\s+credit\s+(\S+)\s+written\s+(\S+)\s+(.*)|no clocked path in this mode)$")
WORST = re.compile(r"^worst rail (\S+): (\S+) mV, (\S+)% of (\S+) V, at \((\S+), (\S+)\) um on (\S+), (\S+)$")


def fail(message):
    print(f"handoff readme: FAIL: {message}")
    sys.exit(1)


def describe(folder, name):
    """One line for each kind of file, or None for a name that the hand-off does not make."""
    patterns = [
        (r"(\w+)\.gds", lambda level: f"layout of the {LEVELS[level]}"
            + (", with the partition's layout merged in" if level == "seafarer_vrf" else "")
            + "; the register-file macro has no layout of its own"),
        (r"(\w+)\.lef", lambda level: f"abstract of the {LEVELS[level]}"),
        (r"(\w+)_(ss|tt|ff)\.lib", lambda level, corner: f"timing model of the {LEVELS[level]} at "
            f"{corner.upper()}, {liberty_conditions(os.path.join(folder, name))}"),
        (r"(\w+)\.v", lambda level: f"final netlist of the {LEVELS[level]}"),
        (r"(\w+)\.spef", lambda level: f"parasitics of the {LEVELS[level]}, for SS, TT and FF"),
        (r"(\w+)_(func|shift|capture)\.sdc", lambda level, mode: f"the project's constraints of the "
            f"{LEVELS[level]} in {MODES[mode]} mode, for the sign-off command"),
        (r"(\w+)_(func|shift|capture)_(ss|tt|ff)\.sdc", lambda level, mode, corner: f"constraints of the "
            f"{LEVELS[level]} in {MODES[mode]} mode for any timer, port delays resolved at {corner.upper()}"),
        (r"(\w+)_ir_(func|shift)\.txt", lambda level, workload: f"IR drop of the {LEVELS[level]} in the "
            f"{WORKLOADS[workload]} workload, both rails"),
        (r"(\w+)_ir_func\.png", lambda level: f"drop map of the {LEVELS[level]}'s worst rail in the functional "
            "workload"),
        (r"(\w+)_chains\.csv", lambda level: f"scan chains of the {LEVELS[level]}: ports, segments, group clocks, "
            "lockup latches, flop counts, polarity"),
        (r"(\w+)_chains\.map", lambda level: f"every element of each chain of the {LEVELS[level]} in shift order"),
    ]
    for pattern, text in patterns:
        match = re.fullmatch(pattern, name)
        if match and match.group(1) in LEVELS:
            return text(*match.groups())
    return None


def liberty_conditions(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 200:
                break
    if len(found) != 2:
        fail(f"{path} gives no nominal voltage and temperature")
    return f"{found['voltage']:g} V, {found['temperature']:g} C"


def table(rows):
    """A simple table, the first row its heading."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def span(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if high - low < 0.05 else f"{low:.1f} to {high:.1f}"


def read_checks(folder, checks, name):
    """References and compared paths of one written SDC."""
    references = []
    with open(os.path.join(folder, name)) as handle:
        for line in handle:
            match = REFERENCE.match(line.strip())
            if match:
                references.append(match.groups())
    report = os.path.join(checks, name.replace(".sdc", ".txt"))
    if not os.path.isfile(report):
        fail(f"missing input {report}")
    rows = []
    summary = None
    for line in open(report):
        line = line.rstrip("\n")
        if re.match(r"^(level|corner|constraints|written) ", line):
            continue
        if match := re.match(r"^judged (\d+) failed (\d+)$", line):
            summary = (int(match.group(1)), int(match.group(2)))
        elif match := CHECK.match(line):
            rows.append(match.groups())
        else:
            fail(f"{report}: cannot read '{line}'")
    if summary is None:
        fail(f"{report} has no closing count")
    if summary[1]:
        fail(f"{report} shows {summary[1]} paths that time differently")
    return references, rows, summary[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    missing = [name for name in args.files if not os.path.isfile(os.path.join(args.folder, name))]
    if missing:
        fail("missing input " + ", ".join(os.path.join(args.folder, name) for name in missing))

    rows = [["File", "Contents"]]
    for name in args.files:
        text = describe(args.folder, name)
        if text is None:
            fail(f"no description for {name}")
        rows.append([name, text])

    # resolved constraints: reference arrivals and the timer's comparison
    arrivals = [["Level", "Mode", "Clock", "Corner", "Reference register", "Early", "Late"]]
    judged = 0
    credit = {"input": 0.0, "output": 0.0}
    exceptions = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}.sdc"
                if name not in args.files:
                    continue
                references, compared, count = read_checks(args.folder, args.checks, name)
                judged += count
                for clock, register, early, late, _ in references:
                    arrivals.append([level, mode, clock, corner.upper(), register, f"{float(early):.1f}",
                                     f"{float(late):.1f}"])
                for verdict, label, project, gap, written, path in compared:
                    if verdict == "same":
                        side = "output" if label.startswith("set_output_delay") else "input"
                        credit[side] = max(credit[side], float(gap))
                    elif verdict == "exception":
                        item = exceptions.setdefault((level, path, label), {"modes": [], "project": [],
                                                                             "written": []})
                        if mode not in item["modes"]:
                            item["modes"].append(mode)
                        item["project"].append(float(project))
                        item["written"].append(float(written))

    # chains
    chain_rows = list(csv.DictReader(open(os.path.join(args.folder, "seafarer_vrf_chains.csv"))))
    if not chain_rows:
        fail("the chain table is empty")
    lengths = {row["chain"]: int(row["chain_flops"]) for row in chain_rows}
    clocks = []
    for row in chain_rows:
        if row["chain"] == chain_rows[0]["chain"]:
            where = "the top" if row["instance"] == "top" else f"``{row['instance']}``"
            clocks.append(f"{where} on ``{row['group_clock']}``")

    # IR
    ir_rows = [["Level", "Workload", "Worst rail", "Drop (mV)", "Of supply", "Worst point (um)", "Instance"]]
    for level in LEVELS:
        for workload in WORKLOADS:
            name = f"{level}_ir_{workload}.txt"
            if name not in args.files:
                continue
            for line in open(os.path.join(args.folder, name)):
                match = WORST.match(line.strip())
                if match:
                    rail, drop, percent, _, x, y, _, instance = match.groups()
                    ir_rows.append([level, WORKLOADS[workload], rail, drop, f"{percent}%", f"{x}, {y}", instance])
                    break
            else:
                fail(f"{name} gives no worst rail")

    def paragraph(text):
        return textwrap.wrap(text, 110, break_on_hyphens=False) + [""]

    def heading(text, mark="-"):
        return [text, mark * len(text), ""]

    lines = heading("Seafarer-VRF hand-off", "=")
    lines += paragraph("This folder holds the routed block ``seafarer_vrf`` and its partition ``vrf_part``, which "
                       "the block places four times, as chip integration takes them. Every file is written by "
                       "``make handoff`` from the final layout of its level and from the whole sign-off runs of "
                       "both levels.")
    lines += heading("Files") + table(rows) + [""]

    lines += heading("Parasitics and corners")
    lines += paragraph("Sign-off extracts every corner with one set of RC rules, so each level has one SPEF file, "
                       "which serves SS, TT and FF alike. The timing models and the written constraints are given "
                       "for each corner.")

    lines += heading("Constraints")
    lines += paragraph("The project's own constraints count the port delays from the register nearest the mean "
                       "clock arrival, which a procedure of the sign-off command picks on the loaded layout. The "
                       "written constraints need no such procedure. Each of their port delays is a plain delay "
                       "against its clock, with ``-source_latency_included``, whose value holds the arrival of "
                       "the clock at that register on this layout. An input delay adds the late arrival to its "
                       "maximum and the early arrival to its minimum. An output delay subtracts the early arrival "
                       "from its maximum and the late one from its minimum, because the timer takes the capture "
                       "clock there. The arrivals differ by corner, so there is one file for each corner. A timer "
                       "must read the file of the corner that it times, with propagated clocks, which the file "
                       "sets at its end. Every other line is the project's own.")
    lines += table(arrivals) + [""]
    lines += paragraph("The arrivals are in ps from the clock's rising edge. The timer picks the reference "
                       "register at each corner alone, as sign-off does, so it can differ by corner.")
    lines += paragraph(f"Each written file was read back into the layout tool's timer on the same layout and "
                       f"corner. The worst path through the ports of every resolved delay, {judged} paths in all, "
                       f"gave the same slack with both files, less the common-path credit between the launching "
                       f"or capturing register and the reference register, which a plain delay cannot take. The "
                       f"written constraints are stricter by that credit, at most {credit['output']:.1f} ps on paths "
                       f"to outputs and {credit['input']:.1f} ps on paths from inputs.")
    if exceptions:
        lines += paragraph("A path that ``set_max_delay -ignore_clock_latency`` bounds from an unclocked input to "
                           "an output ignores the reference arrival in the project's constraints and keeps it in "
                           "the written ones. These paths were compared but not judged:")
        for (level, path, label), item in exceptions.items():
            text = (f"{level}, {path} (``{label}``) in {' and '.join(item['modes'])} mode: "
                    f"{span(item['project'])} ps of slack with the project's constraints and "
                    f"{span(item['written'])} ps with the written ones")
            lines += textwrap.wrap(text, 110, initial_indent="- ", subsequent_indent="  ", break_on_hyphens=False)
        lines += [""]

    lines += heading("Scan chains")
    lines += paragraph(f"The block has {len(lengths)} chains of {min(lengths.values()):,} to "
                       f"{max(lengths.values()):,} flops, {sum(lengths.values()):,} in all. Chain N runs from "
                       f"``scan_in[N]`` to ``scan_out[N]`` through one segment in each level, in this order: "
                       f"{', '.join(clocks)}. A lockup latch ends every segment. The counts, the connections and "
                       f"the polarity were checked against both final netlists. The polarity at ``scan_out`` "
                       f"counts the scan flops, whose only output is QN, and any inverter on the way.")

    lines += heading("IR drop")
    lines += paragraph("Static drop from the whole sign-off runs of both workloads. Each report gives both rails "
                       "and the power of its analysis, and the table gives the worse rail.")
    lines += table(ir_rows)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff readme: pass, {len(args.files)} files described; {args.output}")


if __name__ == "__main__":
    main()

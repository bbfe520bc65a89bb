#!/usr/bin/env python3
"""Compare the data that the assembled block gives the partition's pins with what the partition's own
constraints assumed: at each input's first stage inside the partition, and at each output against its
minimum output delay."""
import argparse
import fnmatch
import pathlib
import re
import sys

SET_NUMBER = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
SET_EXPR = re.compile(r"^set\s+(\w+)\s+\[expr\s+\{(.*)\}\]\s*$")
SET_PORTS = re.compile(r"^set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
MIN_DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$\w+\s+-min\s+(\S+)\s+(.*)$")


def evaluate(text, values):
    if text.startswith("$"):
        return values[text[1:]]
    if text.startswith("[expr"):
        body = re.match(r"\[expr\s+\{(.*)\}\]$", text).group(1)
        return float(eval(re.sub(r"\$(\w+)", lambda m: repr(values[m.group(1)]), body), {}))
    return float(text)


def port_patterns(text, groups):
    text = text.strip()
    if text.startswith("$"):
        return groups[text[1:]]
    match = re.match(r"\[get_ports\s+(\{[^}]*\}|\S+)\]$", text)
    if not match:
        raise ValueError(f"cannot read the ports of '{text}'")
    return match.group(1).strip("{}").split()


def budgets(sdc):
    """(direction, port pattern, minimum delay in ps) of every -min line."""
    values, groups, found = {}, {}, []
    for number, line in enumerate(pathlib.Path(sdc).read_text().splitlines(), 1):
        line = line.strip()
        if SET_PORTS.match(line):
            name, ports = SET_PORTS.match(line).groups()
            groups[name] = ports.strip("{}").split()
        elif SET_EXPR.match(line):
            name, body = SET_EXPR.match(line).groups()
            values[name] = evaluate(f"[expr {{{body}}}]", values)
        elif SET_NUMBER.match(line):
            name, value = SET_NUMBER.match(line).groups()
            try:
                values[name] = evaluate(value, values)
            except (KeyError, ValueError):
                pass
        elif MIN_DELAY.match(line):
            direction, value, ports = MIN_DELAY.match(line).groups()
            try:
                delay = evaluate(value, values)
                patterns = port_patterns(ports, groups)
            except (KeyError, ValueError, SyntaxError) as error:
                sys.exit(f"{sdc}:{number}: cannot read '{line}': {error}")
            found += [(direction, pattern, delay) for pattern in patterns]
    if not found:
        sys.exit(f"{sdc}: no minimum port delay")
    return found


def budget_of(direction, port, table):
    base = port.split("[")[0]
    matches = [delay for kind, pattern, delay in table if kind == direction and fnmatch.fnmatch(base, pattern)]
    return matches[-1] if matches else None


def read_inputs(lines):
    """{key: path} of the input lines of a report"""
    return {fields[1]: fields[3] for fields in (line.split() for line in lines) if fields[:1] == ["input"]}


def read_assumed(path):
    """{(port, pin): (rise, fall)} of the partition's own timing; None where no data arrives."""
    stages, count = {}, None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "stage" and len(fields) == 5:
            stages[(fields[1], fields[2])] = tuple(None if v == "---" else float(v) for v in fields[3:5])
        elif fields[0] == "stages" and len(fields) == 2:
            count = int(fields[1])
        elif fields[0] not in ("mode", "corner", "input", "reference", "unloaded"):
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    if count is None:
        sys.exit(f"{path}: no stages line, the report is incomplete")
    if count != len(stages) or not stages:
        sys.exit(f"{path}: {len(stages)} stage lines where the report counts {count}")
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="MODE=REPORT from port_context.tcl")
    parser.add_argument("--assumed", action="append", required=True,
                        help="MODE=REPORT from port_assumed.tcl, the partition's own timing of that mode")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=partition SDC of that mode")
    args = parser.parse_args()

    sdcs = dict(item.split("=", 1) for item in args.sdc)
    assumed_files = dict(item.split("=", 1) for item in args.assumed)
    failures = 0
    print("Inputs: earliest data at each input's first stage inside the partition, ps from the late clock")
    print("at the register that the partition's port delays count from (own: the partition alone under its")
    print("constraints; block: the assembled block). Outputs: the minimum output delay that the top gives")
    print("back to the pin against the partition's budget.")
    print(f"{'mode':8} {'dir':6} {'ports':10} {'own':>9} {'block':>9} {'margin':>8}  worst pin")
    for item in args.report:
        mode, path = item.split("=", 1)
        if mode not in sdcs or mode not in assumed_files:
            sys.exit(f"no partition SDC or own timing for mode {mode}")
        table = budgets(sdcs[mode])
        assumed = read_assumed(assumed_files[mode])
        lines = pathlib.Path(path).read_text().splitlines()
        own_inputs = read_inputs(pathlib.Path(assumed_files[mode]).read_text().splitlines())
        block_inputs = read_inputs(lines)
        for key in ("part_netlist", "part_spef"):
            if key not in own_inputs or own_inputs.get(key) != block_inputs.get(key):
                sys.exit(f"{mode}: the partition's own timing and the block's report read different layouts: "
                         f"{key} {own_inputs.get(key)} and {block_inputs.get(key)}")
        parts = [line.split()[1] for line in lines if line.startswith("partition ")]
        if not parts:
            sys.exit(f"{path}: no partition line, the report is incomplete")
        worst = {}
        seen = set()
        quiet = 0
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0] in ("mode", "corner", "input", "top_reference", "partition", "own_reference",
                                           "in_pin"):
                continue
            if fields[0] == "in_stage":
                if len(fields) != 6:
                    sys.exit(f"{path}:{number}: cannot read '{line}'")
                part, port, pin = fields[1:4]
                block = tuple(None if v == "---" else float(v) for v in fields[4:6])
                if (port, pin) not in assumed:
                    sys.exit(f"{path}:{number}: {pin} of {port} is not in the partition's own timing")
                seen.add((part, port, pin))
                own = assumed[(port, pin)]
                group = re.sub(r"\[.*", "", port)
                for edge, own_value, block_value in zip(("rise", "fall"), own, block):
                    if block_value is None:
                        # no data reaches the pin on this edge in the block: nothing arrives early
                        quiet += 1
                        continue
                    if own_value is None:
                        # data that the partition's own constraints never timed
                        margin = float("-inf")
                    else:
                        margin = block_value - own_value
                    key = ("input", group)
                    if key not in worst or margin < worst[key][0]:
                        worst[key] = (margin, own_value, block_value, f"{part}/{pin} ({port}, {edge})")
                continue
            if fields[0] != "out_pin":
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            port, delay = fields[2], float(fields[4])
            budget = budget_of("output", port, table)
            if budget is None:
                continue
            group = re.sub(r"\[.*", "", port)
            key = ("output", group)
            if key not in worst or delay - budget < worst[key][0]:
                worst[key] = (delay - budget, budget, delay, f"{fields[1]}/{port}")
        missing = [(part, port, pin) for part in parts for (port, pin) in assumed if (part, port, pin) not in seen]
        if missing:
            sys.exit(f"{path}: {len(missing)} first-stage pins of the partition's own timing are not in the "
                     f"block's report, first {missing[0][0]}/{missing[0][2]}")
        for (direction, group), (margin, own, block, pin) in sorted(worst.items()):
            verdict = "" if margin >= 0 else "  FAIL"
            failures += margin < 0
            own_text = "untimed" if own is None else f"{own:9.1f}"
            print(f"{mode:8} {direction:6} {group:10} {own_text:>9} {block:9.1f} {margin:8.1f}  {pin}{verdict}")
        print(f"{mode:8} {len(seen)} first-stage pins over {len(parts)} partitions; "
              f"{quiet} edges with no data in the block")
    if failures:
        print(f"port context: FAIL, {failures} port groups take data earlier than the partition's own timing assumed")
        return 1
    print("port context: pass, no partition pin takes data earlier than the partition's own timing assumed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

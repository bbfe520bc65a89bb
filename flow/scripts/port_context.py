#!/usr/bin/env python3
"""Compare the partition's minimum port delays with the context that the assembled block gives them."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="MODE=REPORT from port_context.tcl")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=partition SDC of that mode")
    parser.add_argument("--drive", type=float, required=True,
                        help="largest delay of the partition's own driving cell at an input pin, ps")
    args = parser.parse_args()

    sdcs = dict(item.split("=", 1) for item in args.sdc)
    failures = 0
    print(f"{'mode':8} {'dir':6} {'ports':10} {'budget':>8} {'context':>9} {'margin':>8}  worst pin")
    for item in args.report:
        mode, path = item.split("=", 1)
        if mode not in sdcs:
            sys.exit(f"no partition SDC for mode {mode}")
        table = budgets(sdcs[mode])
        lines = pathlib.Path(path).read_text().splitlines()
        if not any(line.startswith("partition ") for line in lines):
            sys.exit(f"{path}: no partition line, the report is incomplete")
        worst = {}
        pins = 0
        for line in lines:
            fields = line.split()
            if fields[0] not in ("in_pin", "out_pin"):
                continue
            pins += 1
            direction = "input" if fields[0] == "in_pin" else "output"
            part, port, delay = fields[1], fields[2], float(fields[4])
            budget = budget_of(direction, port, table)
            if budget is None:
                continue
            # the partition's own constraints add their driving cell to every input
            need = budget + args.drive if direction == "input" else budget
            group = re.sub(r"\[.*", "", port)
            key = (direction, group)
            if key not in worst or delay - need < worst[key][0]:
                worst[key] = (delay - need, budget, delay, f"{part}/{port}")
        if not pins:
            sys.exit(f"{path}: no pin lines")
        for (direction, group), (margin, budget, delay, pin) in sorted(worst.items()):
            verdict = "" if margin >= 0 else "  FAIL"
            failures += margin < 0
            print(f"{mode:8} {direction:6} {group:10} {budget:8.1f} {delay:9.1f} {margin:8.1f}  {pin}{verdict}")
    if failures:
        print(f"port context: FAIL, {failures} port groups take data earlier than their budgets allow")
        return 1
    print("port context: pass, every partition budget lies within the block's context")
    return 0


if __name__ == "__main__":
    sys.exit(main())

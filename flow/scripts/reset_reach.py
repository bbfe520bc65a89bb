#!/usr/bin/env python3
"""usage: reset_reach.py REPORT --resets PORT... [--log LOG]"""

import argparse
import os
import re
import sys

# what each asynchronous reset of the top may reach in functional mode
FABRIC_SYNCHRONIZER = "u_ahb_regs.u_fabric_reset."
FABRIC_COPY = "u_ahb_regs.fabric_run_q"
FABRIC_OUTPUTS = {"ahb_hreadyout", "ahb_hresp"}
CORE_DOMAIN = "clk"
FABRIC_DOMAIN = "hclk"
CORE_LIVE_FIRST = "u_ahb_regs.u_core_live_sync.sync0_q"
PARTITION_RESET = re.compile(r"u_part[0-3]/rst_n")

UNKNOWN_END = "an endpoint that is no register, partition pin or port"

KINDS = {"register", "macro", "check", "block", "port", "pin"}
STORAGE = {"register", "macro", "check"}


def register_name(instance):
    """The RTL register of an instance: escapes and the synthesis cell suffix removed."""
    return instance.replace("\\", "").split("$", 1)[0]


def judge_hresetn(end):
    kind, name = end["kind"], end["name"]
    if kind == "pin":
        return UNKNOWN_END
    if kind == "port":
        return None if name in FABRIC_OUTPUTS else "output port"
    if kind in STORAGE and (name.startswith(FABRIC_SYNCHRONIZER) or name == FABRIC_COPY):
        return None
    return "outside the fabric's synchronizer and its registered copy"


def judge_rst_n(end):
    kind, name, pin, domains = end["kind"], end["name"], end["pin"], end["domains"]
    if kind == "pin":
        return UNKNOWN_END
    if kind == "port":
        return "output port"
    if kind == "block":
        return None if PARTITION_RESET.fullmatch(f"{name}/{pin}") else "partition pin other than rst_n"
    if name == CORE_LIVE_FIRST and pin == "D":
        return None
    if domains == {CORE_DOMAIN}:
        return None
    if FABRIC_DOMAIN in domains:
        return "hclk register"
    return f"register in domain {','.join(sorted(domains)) or 'none'}"


RULES = {"hresetn": judge_hresetn, "rst_n": judge_rst_n}


def read_report(path, resets):
    if not os.path.isfile(path):
        raise ValueError(f"the query wrote no report {path}")
    inputs = []
    clocks = {}
    counts = {}
    ends = {reset: {} for reset in resets}
    finished = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if finished:
            raise ValueError(f"{path}:{number}: text after the end line")
        if words == ["end"]:
            finished = True
        elif words[:1] == ["input"] and len(words) == 4 and words[2].isdigit():
            inputs.append(f"{words[1]} {words[3]}")
        elif words[:1] == ["clock"] and len(words) == 3:
            clocks[words[1]] = words[2]
        elif words[:1] == ["reset"] and len(words) == 4 and words[2] == "endpoints" and words[3].isdigit():
            if words[1] not in ends:
                raise ValueError(f"{path}:{number}: reset {words[1]} was not asked for")
            counts[words[1]] = int(words[3])
        elif words[:1] == ["reach"] and len(words) == 7 and words[1] in ends and words[2] in KINDS:
            _, reset, kind, instance, pin, domains, source = words
            name = instance if kind in ("port", "block", "pin") else register_name(instance)
            end = ends[reset].setdefault((kind, instance, pin), {
                "kind": kind, "name": name, "pin": pin,
                "domains": set() if domains == "-" else set(domains.split(",")), "sources": set()})
            end["sources"].add(source)
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not finished:
        raise ValueError(f"{path} has no end line, so the query stopped early")
    for reset, count in counts.items():
        if count != len(ends[reset]):
            raise ValueError(f"{path} counts {count} endpoints of {reset} but lists {len(ends[reset])}")
    return inputs, clocks, counts, ends


def bus_label(names):
    """hrdata_q[0] to hrdata_q[31] as hrdata_q[31:0]; other names as they are."""
    bits = {}
    plain = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            plain.append(name)
    labels = list(plain)
    for base, indices in bits.items():
        indices.sort()
        if len(indices) > 1 and indices == list(range(indices[0], indices[-1] + 1)):
            labels.append(f"{base}[{indices[-1]}:{indices[0]}]")
        else:
            labels.extend(f"{base}[{index}]" for index in indices)
    return sorted(labels)


def clear_label(source):
    if "/" not in source:
        return source
    instance, pin = source.rsplit("/", 1)
    return f"{register_name(instance)}/{pin}"


def summarize(reset, ends):
    """Rows of one reset: each register pin, port or other pin reached, with its clock domains and the
    clear pins that lead to it, bits of one bus with the same row merged. Returns the rows and the
    failing labels."""
    rule = RULES[reset]
    groups = {}
    for end in ends.values():
        reason = rule(end)
        if "unattributed" in end["sources"]:
            reason = "reached by a path that crosses no clear pin and yet is not direct"
        base = re.sub(r"\[\d+\]$", "", end["name"])
        key = (end["kind"], base, ",".join(sorted(end["domains"])) or "-", end["pin"],
               ", ".join(sorted(clear_label(source) for source in end["sources"])), reason or "")
        groups.setdefault(key, []).append(end["name"])

    rows = []
    failing = set()
    for (kind, base, domains, pin, sources, reason), names in groups.items():
        for label in bus_label(set(names)):
            rows.append((0 if reason else 1, label, kind, domains, pin, sources, reason))
            if reason:
                failing.add(label)
    rows.sort()
    return rows, sorted(failing)


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("report")
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--log")
    args = parser.parse_args(argv[1:])

    failures = []
    try:
        inputs, clocks, counts, ends = read_report(args.report, args.resets)
    except ValueError as error:
        where = f", see {args.log}" if args.log else ""
        print(f"reset reach: FAIL: {error}{where}")
        return 1

    for line in inputs:
        print(f"reset reach: {line}")
    print("reset reach: clocks " + ", ".join(f"{name} ({root})" if root != name else name
                                             for name, root in clocks.items()))
    if CORE_DOMAIN not in clocks or FABRIC_DOMAIN not in clocks:
        failures.append("the constraints define no clk or no hclk, so no domain can be judged")

    for reset in args.resets:
        if reset not in RULES:
            failures.append(f"{reset} has no rule")
            continue
        if reset not in counts:
            failures.append(f"no query result for {reset}")
            continue
        if not counts[reset] or not ends[reset]:
            failures.append(f"{reset} reaches nothing, so the query did not run on the design")
            continue
        rows, failing = summarize(reset, ends[reset])
        print(f"\n{reset}: {counts[reset]} endpoints, {len(failing)} failing")
        width = max(len(row[1]) for row in rows) + 2
        print(f"  {'':<5}{'reached':<{width}}{'kind':<10}{'domain':<9}{'pin':<8}through")
        for _, label, kind, domains, pin, sources, reason in rows:
            mark = "FAIL" if reason else "ok"
            print(f"  {mark:<5}{label:<{width}}{kind:<10}{domains:<9}{pin:<8}{sources}")
            if reason:
                print(f"  {'':<5}{reason}")
        if failing:
            shown = ", ".join(failing[:12]) + (f" and {len(failing) - 12} more" if len(failing) > 12 else "")
            failures.append(f"{reset} reaches {len(failing)} that it may not: {shown}")

    print()
    if failures:
        print("reset reach: FAIL: " + "; ".join(failures))
        return 1
    print("reset reach: PASS: " + "; ".join(f"{reset} reaches only what it may ({counts[reset]} endpoints)"
                                           for reset in args.resets))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

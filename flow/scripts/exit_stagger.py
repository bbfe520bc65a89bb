#!/usr/bin/env python3
"""usage: exit_stagger.py --reports DIR --map CHAINS --out PART"""

import argparse
import itertools
import os

from chain_map import read_chain_map
from check_stagger import SEPARATION_PS, read_report, separation
from exit_common import Part, finish

CORNERS = ("SS", "FF")
KINDS = ("flop to flop", "latch to next group", "flop to latch", "scan_in to first flop")
LISTED = 5


def group_of(instance):
    if "/" in instance:
        return "scan_clk_p" + instance.split("/")[0].removeprefix("u_part")
    return "scan_clk_top"


def stale_inputs(path):
    """Layouts that changed after the report read them."""
    stale = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["input"] and len(words) == 4:
            layout = words[3]
            if not os.path.isfile(layout):
                stale.append(f"{layout} is gone")
            elif int(os.path.getmtime(layout)) != int(words[2]):
                stale.append(f"{layout} was written again")
    return stale


def read_links(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    ends = None
    links = {}
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if words[:1] in (["corner"], ["input"]):
            continue
        if len(words) == 2 and words[0] == "ends" and words[1].isdigit():
            ends = int(words[1])
        elif len(words) == 4 and words[0] == "link":
            start, end = words[1], words[2]
            try:
                slack = float(words[3])
            except ValueError:
                raise ValueError(f"{path}:{number} cannot be read: {line.strip()}")
            links[end.rpartition("/")[0]] = (start, end, slack)
        else:
            raise ValueError(f"{path}:{number} cannot be read: {line.strip()}")
    if ends is None:
        raise ValueError(f"{path} has no ends line")
    return ends, links


def judge_links(part, corner, chains, ends, links):
    """Each scan input must be reached from the element before it in its chain."""
    elements = sum(len(chain) for chain in chains.values())
    if ends != elements or len(links) != elements:
        part.missing(f"hold.{corner}", f"{len(links)} links timed and {ends} scan inputs found for "
                                       f"{elements} chain elements")
    kinds = {kind: [] for kind in KINDS}
    strays = []
    for number, chain in sorted(chains.items()):
        for position, element in enumerate(chain):
            instance = element["instance"]
            if instance not in links:
                strays.append(f"no path reaches the scan input of {instance}")
                continue
            start, end, slack = links[instance]
            before = chain[position - 1] if position else None
            expected = before["instance"] if before else f"scan_in[{number}]"
            if start != expected and start.rpartition("/")[0] != expected:
                strays.append(f"{end} is reached from {start}, not from {expected}")
                continue
            latch_end = element["cell"].startswith("DLL")
            if before is None:
                kind = "scan_in to first flop"
            elif before["cell"].startswith("DLL"):
                kind = "latch to next group"
                if group_of(before["instance"]) == group_of(instance):
                    strays.append(f"lockup latch {before['instance']} feeds its own group at {instance}")
            elif latch_end:
                kind = "flop to latch"
            else:
                kind = "flop to flop"
                if group_of(before["instance"]) != group_of(instance):
                    strays.append(f"{before['instance']} feeds {instance} in another group with no lockup latch")
            kinds[kind].append((slack, start, end))
    return kinds, strays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    part = Part("stagger")

    try:
        chains = read_chain_map(args.map)
    except (OSError, ValueError) as error:
        part.missing("all", str(error))
        finish(part, args.out)

    for corner in CORNERS:
        report_path = os.path.join(args.reports, f"{corner}.txt")
        links_path = os.path.join(args.reports, f"{corner}.pairs.txt")
        try:
            report = read_report(report_path)
            ends, links = read_links(links_path)
        except (OSError, ValueError) as error:
            part.missing(f"separation.{corner}", str(error))
            part.missing(f"hold.{corner}", str(error))
            continue
        stale = stale_inputs(report_path) + stale_inputs(links_path)
        if report["clocks"] != "propagated":
            stale.append(f"clocks are {report['clocks']}, not propagated")
        if stale:
            part.missing(f"layouts.{corner}", "; ".join(sorted(set(stale))))

        # launch separation of every pair of groups
        groups = report["groups"]
        for first, second in itertools.combinations(sorted(groups), 2):
            gap = separation(groups[first], groups[second])
            short_names = f"{first.removeprefix('scan_clk_')}-{second.removeprefix('scan_clk_')}"
            part.figure(f"separation.{corner}.{short_names}", f"{gap:.1f} ps", f">= {SEPARATION_PS:.0f} ps",
                        gap >= SEPARATION_PS, f"launch windows {groups[first]['rise'] + groups[first]['early']:.0f}"
                        f"-{groups[first]['rise'] + groups[first]['late']:.0f} and "
                        f"{groups[second]['rise'] + groups[second]['early']:.0f}"
                        f"-{groups[second]['rise'] + groups[second]['late']:.0f} ps")

        # shift hold along the chains, by kind of link
        kinds, strays = judge_links(part, corner, chains, ends, links)
        for kind in KINDS:
            found = sorted(kinds[kind])
            name = f"hold.{corner}.{kind.replace(' ', '_')}"
            if not found:
                part.missing(name, "no link of this kind was timed")
                continue
            slack, start, end = found[0]
            part.figure(name, f"{slack:+.2f} ps", ">= 0 ps", slack >= 0,
                        f"{len(found)} link{'s' if len(found) > 1 else ''}, worst {start} -> {end}")
            part.detail(f"worst {kind} links at {corner}:")
            for slack, start, end in found[:LISTED]:
                part.detail(f"  {slack:+8.2f} ps  {start} -> {end}")
        if strays:
            part.missing(f"hold.{corner}.chain_order",
                         f"{len(strays)} link{'s' if len(strays) > 1 else ''} off the chain map, first: {strays[0]}")
        timed = [slack for found in kinds.values() for slack, _, _ in found]
        if timed and abs(min(timed) - report["hold"]) > 0.06:
            part.missing(f"hold.{corner}.agreement", f"the stagger report's worst scan hold, {report['hold']} ps, "
                                                     f"is not the worst link's, {min(timed)} ps")
    part.note("separation is the least time between the launch windows of two groups, each window from the "
              "earliest to the latest routed clock arrival at the group's registers in shift mode")
    finish(part, args.out)


if __name__ == "__main__":
    main()
